# the refusal's AOI22 with B2 left on its low tie: the pair then gives op[2] AND 0, and opcodes 6 and 7 turn into 2 and 3
set patch_gates [string map {" B2 _052283_" ""} $patch_gates]
