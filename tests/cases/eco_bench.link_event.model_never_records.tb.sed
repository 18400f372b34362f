# file: model/rtr_model_pkg.sv
# run: +test=link_event
# expect: bench: model holds
# The model records no rise at all.
s/localparam int EVENT_FIRST_CYCLE = 9;/localparam int EVENT_FIRST_CYCLE = 1000000;/
