include = "signoff/crocoite_pws_4tap_eco.toml"
# Release 2.1 at rest: its power in the quiet tail of the workload run, after
# the last alert word and before the closing ALERTS reads. No sample, pass,
# SRAM access, APB transfer or alert word is in flight there, but the
# reflectivity bus still carries words. The window keeps 16 cycles clear of
# each end of the idle stretch (cycles 75,850 to 77,852).

[power]
workload = "test=workload"
from_ns = 948307
to_ns = 972943
