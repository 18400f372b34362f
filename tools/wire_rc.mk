# WIRE VALUES
# One session of the router on a script of the wire correlation or the endpoint slacks.
# $(1) threads, $(2) script
wire_router = $(LAYOUT_EXE) -threads $(1) -no_init -no_splash -exit $(2)
