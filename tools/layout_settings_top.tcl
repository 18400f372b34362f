# Settings of laypnr's own for the top level, sourced once by the top's macro placement step and kept
# in the database from there on.
#
# laypnr's repairs sharpen the edges of nets into and over hardened blocks against crosstalk, which
# no limit of the sign-off asks for. At the top, whose every link and weight-bus bit enters a copy,
# that put 8,550 buffers on 8,033 nets at global route (RSZ-9972 named 6,599 nets into or over the
# copies), and raised the overflow from 326 to 3,766 tracks.
set_signoff_parts -noise_cures 0
