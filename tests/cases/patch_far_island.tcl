# the refusal's gate from island 43, about 200 um from the decode, in place of island 13's
set patch_gates [string map {spare13_aoi22_1 spare43_aoi22_0} $patch_gates]
