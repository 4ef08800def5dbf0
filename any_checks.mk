# Release 2.1 layout and its own checks, each in a second make in its own
# folder. There the final stage is the metal-only change of flow/spare_eco.mk,
# the 2.0 layout is its start and is frozen, and the bench, cases and
# description are the patched copy's.

ANY_FINAL_STAGE = spare_final
ANY_START = $(TAPS4_DIR)/layout/6_final
ANY_LAYOUT_MAKE = $(ANY_MAKE) SPARE_CELLS=yes LAYOUT_FROZEN=1 FINAL_STAGE=$(ANY_FINAL_STAGE) SPARE_START=$(ANY_START)

ANY_SECOND_MAKE_CHECKS = any-scan-sim any-xcheck any-equiv-final any-equiv-fault any-density any-clock-insertion \
    any-lef-pins
ANY_OWN_CHECKS = $(ANY_SECOND_MAKE_CHECKS) $(ANY_SOURCE_CHECKS) any-check-floorplan any-bench-fault any-late-fault \
    any-except-list
ANY_OWN_CHECKS_AFTER = any-handoff-timing any-handoff-timing-faults any-risk-paths
# The sign-off's folder of 2.1, as SIGNOFF_OUT gives it in the second make
ANY_SIGNOFF_OUT = $(ANY_DIR)/signoff/$(DESIGN)
ANY_SIGNOFF_LOG = $(ANY_DIR)/signoff/$(DESIGN)_any.log

.PHONY: any-layout any-views any-check-floorplan any-except-list $(ANY_SECOND_MAKE_CHECKS) $(ANY_OWN_CHECKS_AFTER)

# The change starts from the routed 2.0 layout and proves the rewired
# netlist against the copy's RTL before it routes
any-layout: taps4-layout any-src any-synth
	+$(ANY_LAYOUT_MAKE) spare-layout

any-views: any-layout
	+$(ANY_LAYOUT_MAKE) views

$(ANY_SECOND_MAKE_CHECKS) $(ANY_OWN_CHECKS_AFTER): any-%: any-layout
	+$(ANY_LAYOUT_MAKE) $*

# The floorplan and spare groups are those of 2.0, so the check starts from
# its scan swap, and the spares that the change used are held to their use
any-check-floorplan: any-layout
	+$(ANY_LAYOUT_MAKE) check-floorplan PLACED_DEF=$(ANY_DIR)/layout/$(ANY_FINAL_STAGE).def \
	    FLOORPLAN_START_DEF=$(TAPS4_DIR)/layout/2_3_scan_swap.def SPARES_USED=$(ANY_DIR)/reports/spares_used.txt

# The frozen check's exceptions in the configuration of 2.1 must be exactly
# the spares that the change used and the cells whose pins it moved. A list
# with one spare more must fail.
ANY_SPARES_USED = $(ANY_DIR)/reports/spares_used.txt
any_except = python3 scripts/spare_except.py --config signoff/crocoite_pws_4tap_eco.toml --change flow/alerts_any.eco

any-except-list: any-layout
	@mkdir -p $(ANY_FAULT_DIR)
	{ cat $(ANY_SPARES_USED); echo "extra spare_00_inv_2_10 sky130_fd_sc_hd__inv_2 0 0 0"; } > $(ANY_FAULT_DIR)/spares_used.txt
	{ $(any_except) --used $(ANY_SPARES_USED) && \
	  $(expect_fail) --name "one more spare used" --log $(ANY_FAULT_DIR)/except.txt --expect '^FAIL spare exceptions: ' -- \
	      $(any_except) --used $(ANY_FAULT_DIR)/spares_used.txt; \
	} 2>&1 | tee $(ANY_DIR)/reports/except_list.txt; test $${PIPESTATUS[0]} -eq 0
