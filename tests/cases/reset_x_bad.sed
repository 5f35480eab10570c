# The output FIFO's read pointer loses its reset, so out_valid stays unknown
/u_core\.u_event_out\.read_binary\[[0-9]\]\$_DFF_PN0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
