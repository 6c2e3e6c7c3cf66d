# a heavier load on the stream outputs than sign-off timed, which the comparison with its report must catch
set_load 40 [get_ports stream_out_*]
