include = "signoff/crocoite_pws_4tap_coh.toml"
# Release 2.2.1 at rest, on the window of the 2.1 and 2.2 idle power. The
# workload is that of 2.2, so the quiet tail after the last alert word is the
# same stretch (cycles 75,850 to 77,852). make power221-idle checks in the
# 2.2.1 dump that the window is still idle before it runs the sign-off.

[power]
workload = "test=workload"
from_ns = 948307
to_ns = 972943
