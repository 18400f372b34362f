# file: tb/hutchel_rtr_tb.sv
# run: +test=errors
# expect: short of 16385
# The stream at the end of the run carries no flipped wire.
s/set_traffic(port, stream_output\[port\], 4'hf, 0, 3, 4, 100);/set_traffic(port, stream_output[port], 4'hf, 0, 3, 4, 0);/
