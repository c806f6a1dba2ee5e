# Extracted parasitics for the flow's ECO stages, read as the sign-off reads
# them
#
# The SPEF is read for each corner of the session. Read once with two
# corners loaded, the fast corner's figures came out as the slow corner's:
# on run n7's second-pass database (6_7_repair), the worst load of net37953
# read 313.2 ps in such a session, the slow corner's figure, where the fast
# corner alone and the sign-off read 326.9 ps, over the 320 ps limit, so the
# slew repair let it be. Read for each corner, the two-corner session read
# 326.9 ps.
#
# The constraints come after the parasitics, as in the sign-off: the port
# constraints take their clock latency from the register nearest the mean
# clock arrival (at_mean_arrival), chosen when they are read. On the same
# database hold at FF read +4.6 ps with the constraints read first and
# +7.3 ps with them read after, the sign-off's figure; setup at SS read
# +0.9 ps either way, the sign-off's figure.
proc read_extracted {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
