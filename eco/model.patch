--- a/model/crocoite_model.py
+++ b/model/crocoite_model.py
@@ -543,6 +543,11 @@
         self.slot_valid = [False] * 4
         self.slot_beam = [0] * 4
         self.tracker = Tracker()
+        self.raised = 0
+        self.raised_unknown = 0
+        self.pending = 0
+        self.pending_raise = 0
+        self.block_end = -math.inf
         self.owed_start = None
 
     def shadow(self):
@@ -650,6 +655,8 @@
         self.set_used[block.set] = True
         self.last_taken_set = block.set
         self.last_taken_was_last = last
+        if last:
+            self.block_end = self.cycle_min
         self.idle_since_sample = 0
         self.passes_settled = False
 
@@ -727,6 +734,11 @@
             self.tracker.update(sector, hazards >= 1, params["raise_count"],
                                 params["clear_count"])
             self.stats["alerts_raised"] += self.tracker.alert[sector] and not before
+            self.pending |= 1 << sector
+            if self.tracker.alert[sector] and not before:
+                self.raised |= 1 << sector
+                self.raised_unknown &= ~(1 << sector)
+                self.pending_raise |= 1 << sector
         elif self.tracker.last_count != self.tracker.count[sector]:
             self.stats["sector_count_ambiguous"] += 1
         for data, last in words:
@@ -759,6 +771,17 @@
             mask &= ~(0xFF << 8)
         return mask
 
+    def alerts_word(self):
+        return self.tracker.bits() | (self.raised << 8)
+
+    def alerts_known_mask(self):
+        # A sector that a pass has updated since the passes last settled may
+        # be read before or after its update.
+        unsure = self.raised_unknown << 8
+        if not self.passes_settled:
+            unsure |= self.pending | (self.pending << 8)
+        return MASK32 & ~unsure
+
     def reg_read(self, addr):
         """(data, mask of certain bits, resp)
 
@@ -777,7 +800,7 @@
         if addr == ADDR_ERRORS:
             return self.errors, MASK32, 0
         if addr == ADDR_ALERTS:
-            return self.tracker.bits(), MASK32 if self.passes_settled else 0, 0
+            return self.alerts_word(), self.alerts_known_mask(), 0
         if addr == ADDR_SLOTS:
             # Beam fields take no reset; only those of valid slots are defined.
             word = sum(beam << (8 * s) for s, beam in enumerate(self.slot_beam))
@@ -794,8 +817,11 @@
     def reg_write(self, addr, data):
         """resp: 0, 1 or 'x' (no state change either way)."""
         addr &= 0xFFC
-        if addr in (ADDR_ID, ADDR_STATUS, ADDR_ALERTS, ADDR_SLOTS):
+        if addr in (ADDR_ID, ADDR_STATUS, ADDR_SLOTS):
             return 1
+        if addr == ADDR_ALERTS:
+            self.clear_raised((data >> 8) & 0xFF)
+            return 0
         if addr == ADDR_ERRORS:
             self.errors &= ~data & 7
             return 0
@@ -815,12 +841,31 @@
         if not param_write(trial, addr, data, self.taps):
             return 1
         if self.shadow_busy is None:
+            # Refused before the copy or taken after it, a write of the active
+            # set's own value leaves the same shadow set.
+            same = copy_params(self.sets[self.active])
+            param_write(same, addr, data, self.taps)
+            if same == self.sets[self.active]:
+                return "x"
             raise CaseError(f"write to 0x{addr:03X} while SHADOW_BUSY is unknown; poll first")
         if self.shadow_busy:
             return 1
         self.sets[1 - self.active] = trial
         return 0
 
+    def clear_raised(self, bits):
+        # A raise still ahead of the write may land before it, in its cycle
+        # (the raise wins) or after it.
+        racing = bits & self.pending_raise
+        self.raised_unknown |= racing
+        self.raised &= ~(bits & ~racing)
+        self.raised_unknown &= ~(bits & ~racing)
+
+    def settled(self):
+        self.passes_settled = True
+        self.pending = 0
+        self.pending_raise = 0
+
     # Cycle estimate
 
     def advance(self, cycles, minimum=None):
@@ -884,32 +929,19 @@
                 self.advance(max(0, self.owed_start - self.cycle))
             self.advance(gap + 1)
             self.sample(data, first, tag)
-        elif kind == "W":
-            addr, data = args[0], args[1]
-            self.apb_access()
-            resp = self.reg_write(addr, data)
-            if len(args) > 2 and args[2] != "x" and args[2] != resp:
-                raise CaseError(f"W {addr:03x}: case expects resp {args[2]}, model gives {resp}")
-            event = Event("W", addr, data, resp if resp == "x" else int(resp))
-        elif kind == "R":
-            addr = args[0]
-            self.apb_access()
-            data, mask, resp = self.reg_read(addr)
-            if len(args) > 3 and args[3] != "x":
-                given_mask = args[2]
-                if (args[1] ^ data) & given_mask & mask or args[3] != resp:
-                    raise CaseError(f"R {addr:03x}: case expects {args[1]:08x}/{given_mask:08x}, "
-                                    f"model gives {data:08x}/{mask:08x}")
-                if given_mask & ~mask:
-                    raise CaseError(f"R {addr:03x}: bits {given_mask & ~mask:08x} are not certain")
-                mask = given_mask
-            event = Event("R", addr, data & mask, mask, resp)
+        elif kind in ("W", "R"):
+            event = self.execute_access(kind, args)
+        elif kind == "Q":
+            # a W or R line whose access starts with the stream, not at the next pclk fall
+            event = self.execute_access("R" if len(args) in (1, 4) else "W", args)
+            event.kind = "Q"
         elif kind == "P":
             addr, mask, value = args
             self.poll(addr, mask, value)
         elif kind == "A":
             self.alert_mode_change(args[0], args[1])
         elif kind == "X":
+            # An optional address names the register read, and refused, at once after the release.
             cycles = args[0]
             self.expected.append("B")
             self.core_reset()
@@ -919,6 +951,12 @@
             self.ff_done = 0
         elif kind == "Y":
             self.advance(int(args[0] * 3.2) + APB_CYCLES)
+            if len(args) > 1:
+                event = self.access_at_once(args)
+        elif kind == "G":
+            self.advance(args[0] / 2, 0)
+        elif kind == "M":
+            pass
         elif kind == "D":
             self.advance(args[0])
         elif kind == "E":
@@ -928,19 +966,63 @@
             raise ValueError(f"unknown event {kind}")
         self.stim.append(event.line())
 
+    def execute_access(self, kind, args):
+        addr = args[0]
+        self.apb_access()
+        if kind == "W":
+            data = args[1]
+            resp = self.reg_write(addr, data)
+            if len(args) > 2 and args[2] != "x" and args[2] != resp:
+                raise CaseError(f"W {addr:03x}: case expects resp {args[2]}, model gives {resp}")
+            return Event("W", addr, data, resp if resp == "x" else int(resp))
+        data, mask, resp = self.reg_read(addr)
+        if len(args) > 3 and args[3] != "x":
+            given_mask = args[2]
+            if (args[1] ^ data) & given_mask & mask or args[3] != resp:
+                raise CaseError(f"R {addr:03x}: case expects {args[1]:08x}/{given_mask:08x}, "
+                                f"model gives {data:08x}/{mask:08x}")
+            if given_mask & ~mask:
+                raise CaseError(f"R {addr:03x}: bits {given_mask & ~mask:08x} are not certain")
+            mask = given_mask
+        return Event("R", addr, data & mask, mask, resp)
+
+    def access_at_once(self, args):
+        """Y line whose access starts in the first cycle after the bus reset:
+        a read (cycles, addr) or a write (cycles, addr, data)."""
+        cycles, addr = args[0], args[1]
+        if len(args) in (2, 5):
+            data, mask, resp = self.reg_read(addr)
+            if len(args) == 5 and ((args[2] ^ data) & args[3] & mask or args[3] & ~mask or args[4] != resp):
+                raise CaseError(f"Y {cycles:x} {addr:03x}: case expects {args[2]:08x}/{args[3]:08x}, "
+                                f"model gives {data:08x}/{mask:08x}")
+            return Event("Y", cycles, addr, data & mask, mask, resp)
+        resp = self.reg_write(addr, args[2])
+        if resp == "x" or len(args) > 3 and args[3] != "x" and args[3] != resp:
+            raise CaseError(f"Y {cycles:x} {addr:03x}: the write after the bus reset gives resp {resp}")
+        return Event("Y", cycles, addr, args[2], resp)
+
     def poll(self, addr, mask, value):
         addr &= 0xFFC
         self.apb_access()
-        if addr == ADDR_STATUS and mask & (STATUS_DE_BUSY | STATUS_FF_BUSY) == (
-                STATUS_DE_BUSY | STATUS_FF_BUSY) and not value & (STATUS_DE_BUSY | STATUS_FF_BUSY):
+        busy = STATUS_DE_BUSY | STATUS_FF_BUSY
+        passes_done = False
+        if addr == ADDR_STATUS and mask & busy == busy and not value & busy:
             self.wait_passes("poll")
             if self.idle_since_sample >= SETTLE_CYCLES:
-                self.passes_settled = True
+                self.settled()
+            elif self.cycle_min - self.block_end >= SETTLE_CYCLES:
+                # The samples of a block still open owe no pass, so once the
+                # last block's passes have started the poll ends with them.
+                passes_done = True
+                self.pending = 0
+                self.pending_raise = 0
         if addr == ADDR_STATUS and mask & STATUS_SHADOW_BUSY and not value & STATUS_SHADOW_BUSY:
             self.clear_shadow_busy()
         if self.passes_settled:
             self.clear_shadow_busy()
         data, known, _ = self.reg_read(addr)
+        if passes_done:
+            known |= busy
         if mask & ~known:
             raise CaseError(f"poll of 0x{addr:03X} on bits the model can't follow")
         if (data ^ value) & mask:
@@ -952,7 +1034,8 @@
         return self.stim, self.expected
 
     def summary(self):
-        lines = [f"F samples {self.stats['samples']:x}",
+        lines = [f"F taps {self.taps:x}",
+                 f"F samples {self.stats['samples']:x}",
                  f"F words {self.stats['words']:x}",
                  f"F cycles_estimate {int(self.cycle):x}"]
         return lines
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,7 +18,9 @@
     derotation_angle, lag0_term, lag1_terms, normalize, notch, param_word, reset_params, signed)
 
 GENERATED = "Generated by model/gen_cases.py; do not edit."
-CYCLE_BUDGET = 450_000
+# Most cases use the shortest block, NOTCH_TAPS + 2 pulses, so the budget of
+# estimated cycles grows with it
+CYCLE_BUDGET_PER_PULSE = 104_000
 FILE_LIMIT = 3_000_000
 
 # Radar and approach figures behind the programmed parameters
@@ -972,6 +974,8 @@
     case.add("A", 1, 0x08)
     case.dwell(scene, 21, pulses)
     case.dwell(scene, 22, pulses)
+    case.comment("the pass of beam 22 ends at that rate too")
+    case.settle()
     case.add("A", 0, 0)
     return case.finish()
 
@@ -1097,6 +1101,115 @@
     return case.finish()
 
 
+# Accesses that meet a raise, as (gap, samples): the stream is put at one
+# phase of pclk, idles for the gap in the raising block, and the access starts
+# with the given sample of the next block. An APB setup edge can only fall every
+# three or four clk cycles, and each gap cycle moves the raise against it.
+# In simulation of the RTL these pairs place reads from two cycles before the
+# raise edge to two after, and writes from one before to one after. In the
+# copy trials a COMMIT makes the next block switch sets, so that the copy that
+# ends SHADOW_BUSY follows the raising block's F-factor pass; their STATUS reads
+# fall from one cycle before the copy to one after, and their parameter writes
+# from one before to two after. The bench takes the cycle in which a write acts
+# from the copy trials, and the M line fails once any of them no longer
+# straddle their edge.
+RAISE_READS = [(8, 858), (7, 859), (0, 859), (2, 859), (1, 859)]
+RAISE_WRITES = [(7, 859), (0, 859), (2, 859)]
+COPY_READS = [(4, 862), (0, 862), (2, 862)]
+COPY_WRITES = [(4, 862), (0, 862), (2, 862), (1, 862)]
+
+
+def alerts(taps, seed):
+    case = Case("alerts", taps, seed, "raise and clear of RAISED in ALERTS")
+    rng = case.rng
+    pulses = taps + 2
+    beam = 19
+    raised = 1 << (8 + (beam >> 3))
+    params = reset_params(taps)
+    params.update({"n_pulses": pulses, "pmin": 1, "f_thresh": 0x8000, "min_beams": 1,
+                   "raise_count": 1, "clear_count": 1})
+
+    def block(prf, loud, other=None, at=None, access=None):
+        """A block of noise or of zeros, of the beam or another; access() runs ahead of sample `at`."""
+        for pulse in range(pulses):
+            for gate in range(GATES):
+                if access and pulse * GATES + gate == at:
+                    access()
+                word = pack(rng.gauss(0, 4000), rng.gauss(0, 4000)) if loud else 0
+                label = tag(beam if other is None else other, prf, pulse) if gate == 0 else 0
+                case.add("S", word, int(gate == 0), label, 0)
+
+    case.read(ADDR_ID)
+    case.comment("every valid F word a hazard, one hit raises and one miss clears")
+    case.program(params, {"n_pulses", "pmin", "f_thresh", "ff_ctrl", "track_ctrl"})
+    case.commit()
+    case.comment(f"beams {beam - 3} to {beam - 1} without a PRF A result fill the other map slots")
+    for neighbour in range(beam - 3, beam):
+        block(1, False, neighbour)
+    block(0, True)
+    case.read(ADDR_ALERTS)
+
+    case.comment("a raise, writes of 0 and of the alert bits, and a write of 1 to RAISED after a bus reset")
+    block(1, True)
+    case.settle()
+    case.read(ADDR_ALERTS)
+    for data in (0, 0xFFFF00FF):
+        case.write(ADDR_ALERTS, data)
+        case.read(ADDR_ALERTS)
+    case.add("Y", 3, ADDR_ALERTS, raised)
+    case.read(ADDR_ALERTS)
+    block(1, False)
+
+    # Each trial reads RAISED, clears it and reads it clear in the raising
+    # block, once the passes of the block before are done. A copy trial also
+    # arms a switch, and writes n_pulses with the value that both sets hold.
+    case.comment("writes of 1 to RAISED, then reads, across the raise edge, and STATUS reads "
+                 "and parameter writes across the copy that ends SHADOW_BUSY after it")
+    trials = [(gap, at, lambda: case.add("Q", ADDR_ALERTS, raised), False) for gap, at in RAISE_WRITES]
+    trials += [(gap, at, lambda: case.add("Q", ADDR_ALERTS), False) for gap, at in RAISE_READS]
+    trials += [(gap, at, lambda: case.add("Q", ADDR_STATUS), True) for gap, at in COPY_READS]
+    trials += [(gap, at, lambda: case.add("Q", 0x100, pulses), True) for gap, at in COPY_WRITES]
+    for gap, at, access, switch in trials:
+        def tidy(gap=gap, switch=switch):
+            case.poll(ADDR_STATUS, STATUS_DE_BUSY | STATUS_FF_BUSY, 0)
+            case.read(ADDR_ALERTS)
+            case.write(ADDR_ALERTS, raised)
+            case.read(ADDR_ALERTS)
+            if switch:
+                case.wait_shadow()
+                case.commit()
+            case.add("G", 16)
+            if gap:
+                case.add("D", gap)
+
+        block(1, True, at=1000, access=tidy)
+        block(1, False, at=at, access=access)
+    case.settle()
+    case.read(ADDR_ALERTS)
+    case.add("M")
+
+    # With valid velocities in one map slot every pass of four adjacent beams
+    # is a hit, so the passes of beams 63 and 64 raise sectors 7 and 0.
+    case.comment("sectors 7 and 0 raised beside sector 2, and cleared by one write")
+    block(0, True, 62)
+    block(1, True, 62)
+    for neighbour in (64, 65, 63, 64):
+        block(1, False, neighbour)
+    case.settle()
+    case.read(ADDR_ALERTS)
+    case.write(ADDR_ALERTS, 0x8100)
+    case.read(ADDR_ALERTS)
+
+    case.comment("a bus reset keeps RAISED, and a core reset in mid-block clears it")
+    case.add("Y", 2, ADDR_ALERTS)
+    case.read(ADDR_ALERTS)
+    block(1, True, at=700, access=lambda: case.add("X", 3, ADDR_ALERTS))
+    case.add("D", 50)
+    case.read(ADDR_ALERTS)
+    case.read(ADDR_STATUS)
+    return case.finish(alerts_raised=len(trials) + 3)
+
+
 CASES = {
     "workload": (workload, "sustained traffic, 24 adjacent beams, hazards and alerts"),
     "fullscale": (fullscale, "full-scale and corner samples through the derotator (DR-1), "
@@ -1113,6 +1226,14 @@
     "scan_reversal": (scan_reversal, "beams 27 to 30, then back to 26 (DR-4)"),
     "invalid_gates": (invalid_gates, "gates failing validation beside a strong gradient"),
     "random": (random_case, "seeded mix of the above with random gaps"),
+    "alerts": (alerts, "RAISED in ALERTS from release 1.1, run after ``apb_resets`` in the same "
+                       "simulation: a raise and its read, writes of 0 and of the alert bits, a write "
+                       "of 1 in the first cycle after a bus reset, reads and writes of 1 placed from "
+                       "two cycles before the raise edge to two after, STATUS reads and parameter "
+                       "writes across the copy that ends SHADOW_BUSY, which give the cycle in "
+                       "which a write acts, sectors 0, 2 and 7 raised "
+                       "together, a bus reset that keeps RAISED and a core reset in mid-block that "
+                       "clears it"),
 }
 
 
@@ -1187,8 +1308,9 @@
             print(f"{name}: file larger than {FILE_LIMIT} bytes", file=sys.stderr)
             failed = True
     print(f"total estimated cycles {total}")
-    if total > CYCLE_BUDGET and not args.cases:
-        print(f"over the budget of {CYCLE_BUDGET} cycles", file=sys.stderr)
+    budget = CYCLE_BUDGET_PER_PULSE * (args.taps + 2)
+    if total > budget and not args.cases:
+        print(f"over the budget of {budget} cycles", file=sys.stderr)
         failed = True
     if not args.cases:
         write_readme(args.out, args.taps, [(name, CASES[name][1]) for name in names])
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -333,3 +333,126 @@
     model = run([Event("X", 2)])
     with pytest.raises(CaseError):
         model.execute(Event("R", 0x008))
+
+
+# RAISED in ALERTS
+
+def tracked_model(taps=4):
+    """Four adjacent map slots and parameters under which any valid F word is a hazard."""
+    model = Model(taps)
+    for params in model.sets:
+        params.update({"f_thresh": 0x8000, "min_beams": 1, "raise_count": 1, "clear_count": 1})
+    model.slot_valid = [True] * 4
+    model.slot_beam = [16, 17, 18, 19]
+    model.passes_settled = False
+    return model
+
+
+def tracker_pass(model, hit):
+    velocity = 0 if hit else cm.VEL_INVALID
+    model.vmap = [[velocity] * 256 for _ in range(4)]
+    model.ffactor(0, 19)
+
+
+def test_raised_holds_a_raise_until_a_write_of_one():
+    model = tracked_model()
+    tracker_pass(model, True)
+    model.settled()
+    assert model.reg_read(cm.ADDR_ALERTS) == (0x404, 0xFFFFFFFF, 0)
+    assert model.reg_write(cm.ADDR_ALERTS, 0) == 0
+    assert model.reg_write(cm.ADDR_ALERTS, 0xFFFF00FF) == 0
+    assert model.reg_read(cm.ADDR_ALERTS)[0] == 0x404
+    assert model.reg_write(cm.ADDR_ALERTS, 0x400) == 0
+    assert model.reg_read(cm.ADDR_ALERTS)[0] == 0x004
+    tracker_pass(model, False)
+    model.settled()
+    assert model.reg_read(cm.ADDR_ALERTS)[0] == 0
+    tracker_pass(model, True)
+    tracker_pass(model, False)
+    model.settled()
+    assert model.reg_read(cm.ADDR_ALERTS) == (0x400, 0xFFFFFFFF, 0)
+
+
+def test_alerts_of_a_pass_in_flight_are_masked():
+    model = tracked_model()
+    tracker_pass(model, True)
+    assert model.reg_read(cm.ADDR_ALERTS) == (0x404, 0xFFFFFBFB, 0)
+    model.settled()
+    assert model.reg_read(cm.ADDR_ALERTS)[1] == 0xFFFFFFFF
+
+
+def test_clear_beside_a_raise_in_flight_stays_unknown_until_written_again():
+    model = tracked_model()
+    tracker_pass(model, True)
+    assert model.reg_write(cm.ADDR_ALERTS, 0x400) == 0
+    model.settled()
+    assert model.reg_read(cm.ADDR_ALERTS)[1] == 0xFFFFFBFF
+    tracker_pass(model, False)
+    model.settled()
+    assert model.reg_read(cm.ADDR_ALERTS)[1] == 0xFFFFFBFF
+    model.reg_write(cm.ADDR_ALERTS, 0x400)
+    assert model.reg_read(cm.ADDR_ALERTS) == (0, 0xFFFFFFFF, 0)
+
+
+def test_core_reset_clears_raised_and_a_bus_reset_keeps_it():
+    model = tracked_model()
+    tracker_pass(model, True)
+    tracker_pass(model, False)
+    model.settled()
+    model.execute(Event("Y", 2, cm.ADDR_ALERTS))
+    assert model.stim[-1] == "Y 2 10 400 ffffffff 0"
+    model.execute(Event("Y", 3, cm.ADDR_ALERTS, 0))
+    assert model.stim[-1] == "Y 3 10 0 0"
+    assert model.reg_read(cm.ADDR_ALERTS)[0] == 0x400
+    model.execute(Event("X", 2, cm.ADDR_ALERTS))
+    model.execute(Event("D", 50))
+    assert model.reg_read(cm.ADDR_ALERTS) == (0, 0xFFFFFFFF, 0)
+
+
+def test_alerts_case_round_trip_and_raises(tmp_path):
+    model = gen_cases.alerts(4, 11)
+    trials = gen_cases.RAISE_READS + gen_cases.RAISE_WRITES + gen_cases.COPY_READS + gen_cases.COPY_WRITES
+    assert model.stats["alerts_raised"] == len(trials) + 3
+    kinds = {line.split()[0] for line in model.stim if not line.startswith("#")}
+    assert {"Q", "G", "M", "X", "Y"} <= kinds
+    stim = tmp_path / "alerts.stim"
+    stim.write_text("\n".join(model.stim) + "\n")
+    again = Model(4)
+    again.run(cm.parse_stim(stim.read_text().splitlines()))
+    assert again.expected == model.expected
+    assert again.stim == model.stim
+
+
+def test_alerts_case_checks_the_raised_bit_once_certain():
+    stim = gen_cases.alerts(4, 11).stim
+    reads = [line.split() for line in stim if line.startswith(("R 10 ", "Q 10 ")) and len(line.split()) == 5]
+    masks = {int(fields[3], 16) for fields in reads}
+    assert masks == {0xFFFFFFFF, 0xFFFFFBFB, 0xFFFFFBFF}
+    assert any(fields[2] == "400" and fields[3] == "ffffffff" for fields in reads)
+
+
+def test_write_of_the_active_value_with_unknown_shadow_state_has_no_response():
+    model = Model(4)
+    model.shadow_busy = None
+    model.sets[1]["n_pulses"] = 20
+    assert model.reg_write(0x100, 64) == "x"
+    assert model.sets[1]["n_pulses"] == 20
+    with pytest.raises(CaseError):
+        model.reg_write(0x100, 20)
+    assert model.reg_write(0x100, 5) == 1
+
+
+def test_copy_trials_mask_shadow_busy_and_leave_write_responses_open():
+    model = gen_cases.alerts(4, 11)
+    lines = [line.split() for line in model.stim if line.startswith("Q ")]
+    status = [fields for fields in lines if fields[1] == "8"]
+    writes = [fields for fields in lines if fields[1] == "100"]
+    assert len(status) == len(gen_cases.COPY_READS) and len(writes) == len(gen_cases.COPY_WRITES)
+    assert all(not int(fields[3], 16) & cm.STATUS_SHADOW_BUSY for fields in status)
+    assert all(int(fields[3], 16) & (7 << 20) == 7 << 20 for fields in status)
+    assert all(fields[2:] == ["6", "x"] for fields in writes)
+
+
+@pytest.mark.parametrize("taps", [3, 4, 5])
+def test_expected_files_give_the_tap_count(taps):
+    assert Model(taps).summary()[0] == f"F taps {taps:x}"
