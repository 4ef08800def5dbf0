"""Bit-accurate reference model of crocoite_pws."""

import argparse
import math
import sys

GATES = 256
N_MAX = 64
ID_VALUE = 0x43505753
VEL_INVALID = 0x8000
MASK32 = 0xFFFFFFFF

# Cycle estimates, used only for the case summary and for the checks below
APB_CYCLES = 28
APB_CYCLES_MAX = 40
APB_CYCLES_MIN = 8
PIPE_LATENCY = 80
PASS_CYCLES = 256 + 40
BUSY_CERTAIN_CYCLES = 200
RESET_RELEASE_CYCLES = 40
SETTLE_CYCLES = 400

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_ERRORS = 0x00C
ADDR_ALERTS = 0x010
ADDR_SLOTS = 0x014
ADDR_TAP = 0x140
ADDR_DEP = 0x180
ADDR_BIAS = 0x200

STATUS_ARMED = 1 << 0
STATUS_SHADOW_BUSY = 1 << 1
STATUS_ACTIVE = 1 << 2
STATUS_BLOCK_OPEN = 1 << 3
STATUS_DE_BUSY = 1 << 4
STATUS_FF_BUSY = 1 << 5
STATUS_A_OK = 1 << 6

# Scalar parameter fields: address, name, width, reset value
SCALAR_FIELDS = [
    (0x100, "n_pulses", 7, 64),
    (0x104, "ground_speed", 16, 0),
    (0x108, "tilt_cos", 16, 32768),
    (0x10C, "phase_scale_a", 16, 0),
    (0x110, "phase_scale_b", 16, 0),
    (0x114, "pmin", 32, 0),
    (0x118, "coh_k", 16, 0),
    (0x11C, "vnyq_b", 16, 0),
    (0x120, "vext", 16, 0),
    (0x124, "unfold_recip", 16, 0),
    (0x128, "f_scale", 16, 0),
    (0x12C, "f_thresh", 16, 0x7FFF),
]
SCALAR_BY_ADDR = {addr: (name, width) for addr, name, width, _ in SCALAR_FIELDS}
ADDR_FF_CTRL = 0x130
ADDR_TRACK_CTRL = 0x134

# cos_az breakpoints as typed into the RTL constant table
TYPED_COS_TABLE = [32768, 32610, 32138, 31357, 30274, 28899, 27246, 25330,
                   23170, 20788, 18205, 15447, 12540, 9512, 6393, 3212, 0]


class CaseError(Exception):
    """A case asks for an outcome that depends on timing the model can't know."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise AssertionError(f"{what} = {value} does not fit {bits} bits")


# Constants

def cos_table():
    return [round(32768 * math.cos(k * math.pi / 32)) for k in range(17)]


def atan_table():
    return [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18) for i in range(16)]


def cordic_gain():
    gain = 1.0
    for i in range(16):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain


def gain_constant():
    return round(2 ** 16 / (cordic_gain() * math.sqrt(2)))


COS_TABLE = cos_table()
ATAN_TABLE = atan_table()
GAINC = gain_constant()


def table_differences(table, typed):
    return [(k, ours, theirs) for k, (ours, theirs) in enumerate(zip(table, typed))
            if ours != theirs]


def print_constants(out=sys.stdout):
    out.write("C[k] = round(32768 cos(k pi / 32)), k = 0..16\n")
    out.write("  " + ", ".join(str(c) for c in COS_TABLE) + "\n")
    differences = table_differences(COS_TABLE, TYPED_COS_TABLE)
    if len(COS_TABLE) != len(TYPED_COS_TABLE):
        differences.append(("length", len(COS_TABLE), len(TYPED_COS_TABLE)))
    if differences:
        out.write(f"  differs from the typed table at {differences}\n")
    else:
        out.write("  agrees with the typed table\n")
    out.write("A[i] = round(atan(2^-i) / (2 pi) * 2^18), i = 0..15\n")
    out.write("  " + ", ".join(str(a) for a in ATAN_TABLE) + "\n")
    out.write(f"K = {cordic_gain():.12f}\n")
    out.write(f"GAINC = round(2^16 / (K sqrt 2)) = {GAINC} (0x{GAINC:04X})\n")
    return not differences


# Clutter prediction

def interp_cos(m):
    step, frac = m >> 2, m & 3
    if step == 16:
        return 0
    return COS_TABLE[step] + (((COS_TABLE[step + 1] - COS_TABLE[step]) * frac) >> 2)


def cos_azimuth(beam):
    quadrant, m0 = beam >> 6, beam & 63
    if quadrant == 0:
        return interp_cos(m0)
    if quadrant == 1:
        return -interp_cos(64 - m0)
    if quadrant == 2:
        return -interp_cos(m0)
    return interp_cos(64 - m0)


def depression(dep, gate):
    step, frac = gate >> 4, gate & 15
    if step == 15:
        return dep[15]
    return dep[step] + (((dep[step + 1] - dep[step]) * frac) >> 4)


def clutter_dphi(params, beam, prf):
    """Predicted clutter phase step per pulse for every gate (2^-24 cycle)."""
    gs_tilt = (params["ground_speed"] * params["tilt_cos"]) >> 15
    vc = (gs_tilt * cos_azimuth(beam)) >> 15
    check_width(vc, 19, "vc")
    scale = params["phase_scale_b"] if prf else params["phase_scale_a"]
    bias = signed(params["bias"][beam >> 2], 8) << 8
    steps = []
    for gate in range(GATES):
        vg = (vc * depression(params["dep"], gate)) >> 15
        check_width(vg, 20, "vg")
        steps.append((vg * scale + bias) & 0xFFFFFF)
    return steps


def derotation_angle(dphi, pulse):
    phase = (pulse * dphi) & 0xFFFFFF
    return ((phase + 128) >> 8) & 0xFFFF


# CORDIC, rotation mode
#
# The alignment and the gain removal are based on the initialisation (ST_INIT)
# and gain-removal (ST_RM_GAIN) steps of "YAC - Yet Another CORDIC Core", VHDL
# implementation (cordic_iterative_int). We align by quarter turns instead of
# half turns, and the gain constant also takes out 1/sqrt(2), so a rotated
# 16-bit sample fits 16 bits again. The one exception is +32768, which
# saturates.

def cordic_rotate_raw(i_in, q_in, theta):
    psi = (-theta) & 0xFFFF
    quadrant = ((psi + 8192) >> 14) & 3
    residue = signed(psi - quadrant * 16384, 16)
    if quadrant == 0:
        x, y = i_in, q_in
    elif quadrant == 1:
        x, y = -q_in, i_in
    elif quadrant == 2:
        x, y = -i_in, -q_in
    else:
        x, y = q_in, -i_in
    xr, yr, z = x << 2, y << 2, residue << 2
    for i in range(16):
        if z >= 0:
            xr, yr, z = xr - (yr >> i), yr + (xr >> i), z - ATAN_TABLE[i]
        else:
            xr, yr, z = xr + (yr >> i), yr - (xr >> i), z + ATAN_TABLE[i]
        check_width(xr, 21, "rotate X")
        check_width(yr, 21, "rotate Y")
    return (xr * GAINC + (1 << 17)) >> 18, (yr * GAINC + (1 << 17)) >> 18


def cordic_rotate(i_in, q_in, theta):
    """Rotate (I, Q) by -theta (2^-16 cycle) and scale by 1/sqrt(2)."""
    i_out, q_out = cordic_rotate_raw(i_in, q_in, theta)
    return sat16(i_out), sat16(q_out)


def derotate(i_in, q_in, theta):
    """Rotated sample, and whether it had to be clamped."""
    i_raw, q_raw = cordic_rotate_raw(i_in, q_in, theta)
    clamped = not (-32768 <= i_raw <= 32767 and -32768 <= q_raw <= 32767)
    return (sat16(i_raw), sat16(q_raw)), clamped


# CORDIC, vectoring mode

def cordic_vector(x_in, y_in):
    """Phase (signed 2^-16 cycle) and magnitude times K of (x_in, y_in)."""
    # half-turn alignment, as in the ST_INIT step of the same core
    if x_in < 0:
        x, y, z = -x_in, -y_in, 1 << 17
    else:
        x, y, z = x_in, y_in, 0
    xr, yr = x << 2, y << 2
    for i in range(16):
        if yr >= 0:
            xr, yr, z = xr + (yr >> i), yr - (xr >> i), z + ATAN_TABLE[i]
        else:
            xr, yr, z = xr - (yr >> i), yr + (xr >> i), z - ATAN_TABLE[i]
        check_width(xr, 24, "vector X")
        check_width(yr, 24, "vector Y")
    z &= 0x3FFFF
    phase = signed((z + 2) >> 2, 16)
    return phase, xr >> 2


def redundant_sign_bits(value):
    if value < 0:
        value = ~value
    return 31 - value.bit_length()


def normalize(r0, r1_re, r1_im):
    shift = min(redundant_sign_bits(r1_re), redundant_sign_bits(r1_im))
    a_n = signed((r1_re << shift) & MASK32, 32) >> 12
    b_n = signed((r1_im << shift) & MASK32, 32) >> 12
    r0_n = min((r0 << shift) >> 12, (1 << 24) - 1)
    return a_n, b_n, r0_n


def gate_estimate(params, r0, r1_re, r1_im):
    """Power and coherence validation and the lag-one phase of one gate."""
    power_ok = r0 >= params["pmin"]
    a_n, b_n, r0_n = normalize(r0, r1_re, r1_im)
    phase, magnitude = cordic_vector(a_n, b_n)
    coherent = magnitude >= (params["coh_k"] * r0_n) >> 15
    return power_ok and coherent, phase


def unfold(params, phase_a, phase_b):
    """Dual-PRF velocity (2^-8 m/s) from the PRF A and PRF B phases."""
    vnyq_b = params["vnyq_b"]
    dphi = signed(phase_a - phase_b, 16)
    v_ext = (dphi * params["vext"] + (1 << 14)) >> 15
    v_b = (phase_b * vnyq_b + (1 << 14)) >> 15
    difference = v_ext - v_b
    fold = (difference * params["unfold_recip"] + (1 << 15)) >> 16
    fold = max(-4, min(3, fold))
    velocity = v_b + fold * 2 * vnyq_b
    return max(-32767, min(32767, velocity))


# Notch and pulse pair

def notch(taps, history):
    """history[k] = x(n-k) as (I, Q); returns y(n)."""
    acc_i = sum(tap * x[0] for tap, x in zip(taps, history))
    acc_q = sum(tap * x[1] for tap, x in zip(taps, history))
    return sat16((acc_i + (1 << 14)) >> 15), sat16((acc_q + (1 << 14)) >> 15)


def lag0_term(y):
    return (y[0] * y[0] + y[1] * y[1] + 64) >> 7


def lag1_terms(y, w):
    real = (y[0] * w[0] + y[1] * w[1] + 64) >> 7
    imag = (y[1] * w[0] - y[0] * w[1] + 64) >> 7
    return real, imag


# F-factor

AVERAGE_RECIPROCAL = {1: 65536, 2: 32768, 3: 21845, 4: 16384}
WINDOW_GATES = {0: 4, 1: 8, 2: 16}


def ffactor_words(params, beam, slots_valid, slot_beams, velocity_map):
    """Header, F and sector words of one pass, before the tracker update."""
    window_code = params["window"]
    window = WINDOW_GATES[window_code]
    all_ok = all(slots_valid) and max(slot_beams) - min(slot_beams) == 3
    words = [(0x40000000 | (all_ok << 29) | (window_code << 24) | (beam << 16), 0)]

    gradient = [0] * (GATES - 1)
    gradient_ok = [False] * (GATES - 1)
    if all_ok:
        for gate in range(GATES - 1):
            count = 0
            total = 0
            for slot in range(4):
                here = velocity_map[slot][gate]
                there = velocity_map[slot][gate + 1]
                if here != VEL_INVALID and there != VEL_INVALID:
                    count += 1
                    total += signed(there, 16) - signed(here, 16)
            gradient_ok[gate] = count >= params["min_beams"] and count >= 1
            if count:
                gradient[gate] = (total * AVERAGE_RECIPROCAL[count] + (1 << 15)) >> 16

    shift = 16 + window.bit_length() - 1
    speed_factor = (params["ground_speed"] * params["f_scale"]) >> 12
    threshold = signed(params["f_thresh"], 16)
    hazards = 0
    for start in range(GATES - window):
        valid = all_ok and all(gradient_ok[start:start + window])
        value = 0
        hazard = False
        if valid:
            total = sum(gradient[start:start + window])
            value = sat16((total * speed_factor + (1 << (shift - 1))) >> shift)
            hazard = value >= threshold
        hazards += hazard
        words.append(((valid << 29) | (hazard << 24) | (start << 16) | (value & 0xFFFF), 0))
    return words, all_ok, hazards


class Tracker:
    def __init__(self):
        self.alert = [0] * 8
        self.count = [0] * 8
        self.last_count = 0

    def update(self, sector, hit, raise_count, clear_count):
        if not self.alert[sector]:
            if hit:
                if self.count[sector] + 1 >= raise_count:
                    self.alert[sector], self.count[sector] = 1, 0
                else:
                    self.count[sector] += 1
            else:
                self.count[sector] = 0
        else:
            if not hit:
                if self.count[sector] + 1 >= clear_count:
                    self.alert[sector], self.count[sector] = 0, 0
                else:
                    self.count[sector] += 1
            else:
                self.count[sector] = 0
        self.last_count = self.count[sector]

    def bits(self):
        return sum(bit << sector for sector, bit in enumerate(self.alert))


# Parameter sets

def reset_params(taps):
    params = {name: value for _, name, _, value in SCALAR_FIELDS}
    params["window"] = 0
    params["min_beams"] = 4
    params["raise_count"] = 2
    params["clear_count"] = 2
    params["tap"] = [16384, 0xC000] + [0] * (taps - 2)
    params["dep"] = [32768] * 16
    params["bias"] = [0] * 64
    return params


def copy_params(params):
    copy = dict(params)
    for name in ("tap", "dep", "bias"):
        copy[name] = list(params[name])
    return copy


def param_word(params, addr, taps):
    """Register word of a banked address, or None if unmapped."""
    if addr in SCALAR_BY_ADDR:
        return params[SCALAR_BY_ADDR[addr][0]]
    if addr == ADDR_FF_CTRL:
        return params["window"] | (params["min_beams"] << 4)
    if addr == ADDR_TRACK_CTRL:
        return params["raise_count"] | (params["clear_count"] << 4)
    if ADDR_TAP <= addr < ADDR_TAP + 4 * taps:
        return params["tap"][(addr - ADDR_TAP) >> 2]
    if ADDR_DEP <= addr < ADDR_DEP + 32:
        k = (addr - ADDR_DEP) >> 2
        return params["dep"][2 * k] | (params["dep"][2 * k + 1] << 16)
    if ADDR_BIAS <= addr < ADDR_BIAS + 64:
        k = (addr - ADDR_BIAS) >> 2
        return sum(params["bias"][4 * k + i] << (8 * i) for i in range(4))
    return None


def param_write(params, addr, data, taps):
    """Apply a banked write; returns False if the value is refused."""
    if addr in SCALAR_BY_ADDR:
        name, width = SCALAR_BY_ADDR[addr]
        value = data & ((1 << width) - 1)
        if name == "n_pulses" and not taps + 2 <= value <= N_MAX:
            return False
        params[name] = value
    elif addr == ADDR_FF_CTRL:
        window, min_beams = data & 3, (data >> 4) & 7
        if window == 3 or not 1 <= min_beams <= 4:
            return False
        params["window"], params["min_beams"] = window, min_beams
    elif addr == ADDR_TRACK_CTRL:
        raise_count, clear_count = data & 7, (data >> 4) & 7
        if raise_count == 0 or clear_count == 0:
            return False
        params["raise_count"], params["clear_count"] = raise_count, clear_count
    elif ADDR_TAP <= addr < ADDR_TAP + 4 * taps:
        params["tap"][(addr - ADDR_TAP) >> 2] = data & 0xFFFF
    elif ADDR_DEP <= addr < ADDR_DEP + 32:
        k = (addr - ADDR_DEP) >> 2
        params["dep"][2 * k] = data & 0xFFFF
        params["dep"][2 * k + 1] = (data >> 16) & 0xFFFF
    elif ADDR_BIAS <= addr < ADDR_BIAS + 64:
        k = (addr - ADDR_BIAS) >> 2
        for i in range(4):
            params["bias"][4 * k + i] = (data >> (8 * i)) & 0xFF
    else:
        raise ValueError(f"no banked register at 0x{addr:03X}")
    return True


def is_banked(addr, taps):
    return param_word(reset_params(taps), addr, taps) is not None


# Events

class Event:
    __slots__ = ("kind", "args")

    def __init__(self, kind, *args):
        self.kind = kind
        self.args = list(args)

    def line(self):
        if self.kind == "#":
            return "# " + self.args[0] if self.args[0] else "#"
        return " ".join([self.kind] + [format_field(arg) for arg in self.args])


def format_field(value):
    if isinstance(value, str):
        return value
    return f"{value:x}"


def parse_stim(lines):
    events = []
    for raw in lines:
        text = raw.strip()
        if not text:
            continue
        if text.startswith("#"):
            events.append(Event("#", text[1:].strip()))
            continue
        fields = text.split()
        kind, values = fields[0], fields[1:]
        args = [value if value == "x" else int(value, 16) for value in values]
        events.append(Event(kind, *args))
    return events


class Block:
    __slots__ = ("set", "prf", "beam", "expected", "pulses", "pair", "dphi")


class Model:
    def __init__(self, taps=4):
        if not 3 <= taps <= 5:
            raise ValueError("NOTCH_TAPS must be 3, 4 or 5")
        self.taps = taps
        self.expected = []
        self.stim = []
        self.stats = {"samples": 0, "words": 0, "hazards": 0, "alerts_raised": 0,
                      "saturated": 0, "sector_count_ambiguous": 0}
        self.cycle = 0
        self.cycle_min = 0
        self.alert_mode = 0
        self.alert_arg = 0
        self.ff_done = 0
        self.owed_start = None
        self.reset_release = None
        self.core_reset()

    # State

    def core_reset(self):
        taps = self.taps
        self.sets = [reset_params(taps), reset_params(taps)]
        self.active = 0
        self.armed = False
        self.shadow_busy = 0
        self.busy_deadline = 0
        self.errors = 0
        self.pulse_active = False
        self.taking = False
        self.gate_count = 0
        self.pulse = 0
        self.block_open = False
        self.block = None
        self.a_ok = False
        self.a_beam = 0
        self.a_beam_known = False
        self.set_used = [False, False]
        self.last_taken_set = None
        self.last_taken_was_last = False
        self.passes_settled = True
        self.idle_since_sample = SETTLE_CYCLES
        self.hist = [[None] * GATES for _ in range(taps - 1)]
        self.prev = [None] * GATES
        self.r0 = [None] * GATES
        self.r1_re = [None] * GATES
        self.r1_im = [None] * GATES
        self.prfa = [None] * GATES
        self.vmap = [[None] * GATES for _ in range(4)]
        self.slot_valid = [False] * 4
        self.slot_beam = [0] * 4
        self.tracker = Tracker()
        self.owed_start = None

    def shadow(self):
        return self.sets[1 - self.active]

    def emit(self, data, last):
        self.expected.append(f"O {data:08x} {last}")
        self.stats["words"] += 1

    # Parameter sets and SHADOW_BUSY

    def clear_shadow_busy(self):
        if self.shadow_busy != 0:
            self.sets[1 - self.active] = copy_params(self.sets[self.active])
        self.shadow_busy = 0

    def age_shadow_busy(self):
        if self.shadow_busy == 1 and self.cycle > self.busy_deadline:
            self.shadow_busy = None

    def block_start(self, prf, beam):
        block_set = self.active ^ self.armed
        if self.armed:
            old = self.active
            self.active = block_set
            self.armed = False
            old_free = not self.set_used[old] or self.passes_settled
            if old_free:
                self.shadow_busy = 1
                self.clear_shadow_busy()
            elif self.last_taken_was_last and self.last_taken_set == old:
                # The old set's dwell-end pass (256 gates) starts within the
                # pipeline hold, so the set stays in use well past this point.
                self.shadow_busy = 1
                self.busy_deadline = self.cycle + BUSY_CERTAIN_CYCLES
            else:
                self.shadow_busy = None
        block = Block()
        block.set = block_set
        block.prf = prf
        block.beam = beam
        block.expected = 1
        block.pulses = self.sets[block_set]["n_pulses"]
        block.pair = False
        if prf == 0:
            self.a_ok = False
        else:
            block.pair = self.a_ok and self.a_beam == beam
        block.dphi = clutter_dphi(self.sets[block_set], beam, prf)
        self.block = block
        self.block_open = True
        self.hist = [[None] * GATES for _ in range(self.taps - 1)]
        self.prev = [None] * GATES
        self.r0 = [None] * GATES
        self.r1_re = [None] * GATES
        self.r1_im = [None] * GATES

    # Sample stream

    def at_pulse_boundary(self):
        return not self.pulse_active or self.gate_count == GATES

    def error(self, bit):
        self.errors |= 1 << bit

    def sample(self, data, first, tag):
        self.stats["samples"] += 1
        if first:
            if self.pulse_active and self.taking and self.gate_count < GATES:
                self.error(0)
                self.block_open = False
            pulse, prf, beam = tag & 63, (tag >> 6) & 1, (tag >> 7) & 255
            block = self.block
            if pulse == 0:
                if self.block_open:
                    self.error(2)
                self.block_start(prf, beam)
                self.taking = True
            elif (self.block_open and pulse == block.expected and prf == block.prf
                  and beam == block.beam):
                self.taking = True
                block.expected += 1
            else:
                if self.block_open:
                    self.error(2)
                    self.block_open = False
                self.taking = False
            self.pulse_active = True
            self.gate_count = 0
            self.pulse = pulse
        elif self.at_pulse_boundary():
            if self.pulse_active and self.taking and self.gate_count == GATES:
                self.error(1)
                self.block_open = False
            self.pulse_active = False
            return
        if self.taking:
            self.take(data, self.gate_count)
        self.gate_count += 1

    def take(self, data, gate):
        block = self.block
        pulse = self.pulse
        last = gate == GATES - 1 and pulse == block.pulses - 1
        self.set_used[block.set] = True
        self.last_taken_set = block.set
        self.last_taken_was_last = last
        self.idle_since_sample = 0
        self.passes_settled = False

        theta = derotation_angle(block.dphi[gate], pulse)
        x, clamped = derotate(signed(data, 16), signed(data >> 16, 16), theta)
        if clamped and pulse >= self.taps - 1:
            self.stats["saturated"] += 1

        taps = self.taps
        params = self.sets[block.set]
        if pulse >= taps - 1:
            history = [x] + [self.hist[(pulse - k) % (taps - 1)][gate] for k in range(1, taps)]
            if any(h is None for h in history):
                raise AssertionError("notch history read before it was written")
            y = notch([signed(t, 16) for t in params["tap"]], history)
            t0 = lag0_term(y)
            if pulse == taps - 1:
                self.r0[gate] = t0
            else:
                real, imag = lag1_terms(y, self.prev[gate])
                self.r0[gate] = (self.r0[gate] + t0) & MASK32
                if pulse == taps:
                    self.r1_re[gate], self.r1_im[gate] = real & MASK32, imag & MASK32
                else:
                    if self.r1_re[gate] is None:
                        raise AssertionError("pulse-pair memory read before it was written")
                    self.r1_re[gate] = (self.r1_re[gate] + real) & MASK32
                    self.r1_im[gate] = (self.r1_im[gate] + imag) & MASK32
            self.prev[gate] = y
        self.hist[pulse % (taps - 1)][gate] = x

        if last:
            self.block_open = False
            if block.prf == 0:
                self.a_ok = True
                self.a_beam = block.beam
                self.a_beam_known = True
            self.dwell_end(block)

    # Dwell end, F-factor and tracker

    def dwell_end(self, block):
        params = self.sets[block.set]
        if block.prf == 0:
            for gate in range(GATES):
                self.prfa[gate] = gate_estimate(params, self.r0[gate],
                                                signed(self.r1_re[gate], 32),
                                                signed(self.r1_im[gate], 32))
            return
        self.pass_timing()
        slot = block.beam & 3
        for gate in range(GATES):
            valid_b, phase_b = gate_estimate(params, self.r0[gate],
                                             signed(self.r1_re[gate], 32),
                                             signed(self.r1_im[gate], 32))
            word = VEL_INVALID
            if block.pair:
                if self.prfa[gate] is None:
                    raise AssertionError("PRF A result read before it was written")
                valid_a, phase_a = self.prfa[gate]
                if valid_a and valid_b:
                    word = unfold(params, phase_a, phase_b) & 0xFFFF
            self.vmap[slot][gate] = word
        self.slot_valid[slot] = True
        self.slot_beam[slot] = block.beam
        self.ffactor(block.set, block.beam)

    def ffactor(self, param_set, beam):
        params = self.sets[param_set]
        words, all_ok, hazards = ffactor_words(params, beam, self.slot_valid,
                                               self.slot_beam, self.vmap)
        sector = (beam >> 3) & 7
        if all_ok:
            before = self.tracker.alert[sector]
            self.tracker.update(sector, hazards >= 1, params["raise_count"],
                                params["clear_count"])
            self.stats["alerts_raised"] += self.tracker.alert[sector] and not before
        elif self.tracker.last_count != self.tracker.count[sector]:
            self.stats["sector_count_ambiguous"] += 1
        for data, last in words:
            self.emit(data, last)
        self.stats["hazards"] += hazards
        sector_word = (0x80000000 | (all_ok << 29) | (sector << 24) | (min(255, hazards) << 16)
                       | (self.tracker.bits() << 8) | self.tracker.count[sector])
        self.emit(sector_word, 1)

    # Registers

    def status_word(self):
        word = self.taps << 20
        word |= sum(valid << slot for slot, valid in enumerate(self.slot_valid)) << 16
        word |= self.a_beam << 8
        word |= STATUS_ARMED if self.armed else 0
        word |= STATUS_SHADOW_BUSY if self.shadow_busy == 1 else 0
        word |= STATUS_ACTIVE if self.active else 0
        word |= STATUS_BLOCK_OPEN if self.block_open else 0
        word |= STATUS_A_OK if self.a_ok else 0
        return word

    def status_known_mask(self):
        mask = 0x7FFFFF
        if self.shadow_busy is None:
            mask &= ~STATUS_SHADOW_BUSY
        if not self.passes_settled:
            mask &= ~(STATUS_DE_BUSY | STATUS_FF_BUSY | (0xF << 16))
        if not self.a_beam_known:
            mask &= ~(0xFF << 8)
        return mask

    def reg_read(self, addr):
        """(data, mask of certain bits, resp)

        Timing inside the block is not modelled, so a field that depends on it
        (pass state, slots, alerts, SHADOW_BUSY after a switch) is masked until
        the case makes it certain with a poll or an idle stretch.
        """
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE, MASK32, 0
        if addr == ADDR_CTRL:
            return int(self.armed), MASK32, 0
        if addr == ADDR_STATUS:
            mask = self.status_known_mask() | 0xFF800000
            return self.status_word() & mask, mask, 0
        if addr == ADDR_ERRORS:
            return self.errors, MASK32, 0
        if addr == ADDR_ALERTS:
            return self.tracker.bits(), MASK32 if self.passes_settled else 0, 0
        if addr == ADDR_SLOTS:
            # Beam fields take no reset; only those of valid slots are defined.
            word = sum(beam << (8 * s) for s, beam in enumerate(self.slot_beam))
            mask = sum(0xFF << (8 * s) for s, valid in enumerate(self.slot_valid) if valid)
            return word & mask, mask if self.passes_settled else 0, 0
        value = param_word(self.shadow(), addr, self.taps)
        if value is None:
            return 0, MASK32, 1
        if self.shadow_busy is None:
            other = param_word(self.sets[self.active], addr, self.taps)
            return value, MASK32 & ~(value ^ other), 0
        return value, MASK32, 0

    def reg_write(self, addr, data):
        """resp: 0, 1 or 'x' (no state change either way)."""
        addr &= 0xFFC
        if addr in (ADDR_ID, ADDR_STATUS, ADDR_ALERTS, ADDR_SLOTS):
            return 1
        if addr == ADDR_ERRORS:
            self.errors &= ~data & 7
            return 0
        if addr == ADDR_CTRL:
            if self.shadow_busy is None:
                if data & 1:
                    raise CaseError("COMMIT while SHADOW_BUSY is unknown; poll STATUS first")
                return "x"
            if self.shadow_busy:
                return 1
            if data & 1:
                self.armed = True
            return 0
        if not is_banked(addr, self.taps):
            return 1
        trial = copy_params(self.shadow())
        if not param_write(trial, addr, data, self.taps):
            return 1
        if self.shadow_busy is None:
            raise CaseError(f"write to 0x{addr:03X} while SHADOW_BUSY is unknown; poll first")
        if self.shadow_busy:
            return 1
        self.sets[1 - self.active] = trial
        return 0

    # Cycle estimate

    def advance(self, cycles, minimum=None):
        self.cycle += cycles
        self.cycle_min += cycles if minimum is None else minimum
        self.idle_since_sample += cycles
        if self.owed_start is not None and self.cycle >= self.owed_start:
            self.owed_start = None
        self.age_shadow_busy()

    def ff_duration(self):
        words = 258 - WINDOW_GATES[0]
        if self.alert_mode == 2:
            return math.inf
        if self.alert_mode == 1:
            return max(2 * GATES, words * 256 // max(1, self.alert_arg))
        return 2 * GATES + 40

    def pass_timing(self):
        start = max(self.cycle + PIPE_LATENCY, self.ff_done)
        self.owed_start = start
        self.ff_done = start + PASS_CYCLES + self.ff_duration()

    def alert_mode_change(self, mode, arg):
        self.alert_mode, self.alert_arg = mode, arg
        if mode == 2:
            if self.ff_done > self.cycle:
                self.ff_done = math.inf
            return
        if self.ff_done == math.inf:
            if self.owed_start == math.inf:
                self.owed_start = self.cycle + self.ff_duration()
                self.ff_done = self.owed_start + PASS_CYCLES + self.ff_duration()
            else:
                self.ff_done = self.cycle + self.ff_duration()

    def wait_passes(self, what):
        if self.ff_done == math.inf:
            raise CaseError(f"{what} waits for an F-factor pass held by alert_ready low")
        self.advance(max(0, self.ff_done - self.cycle))

    def apb_access(self):
        if self.reset_release is not None and self.cycle_min - self.reset_release < RESET_RELEASE_CYCLES:
            raise CaseError("APB access too close to a core reset release")
        self.advance(APB_CYCLES, APB_CYCLES_MIN)
        if self.shadow_busy == 1 and self.cycle + APB_CYCLES_MAX - APB_CYCLES > self.busy_deadline:
            self.shadow_busy = None

    # Event execution

    def execute(self, event):
        kind, args = event.kind, event.args
        if kind == "#":
            self.stim.append(event.line())
            return
        if kind == "S":
            data, first, tag, gap = args
            if self.owed_start is not None and self.at_pulse_boundary():
                if self.owed_start == math.inf:
                    raise CaseError("sample held for ever: F-factor pass blocked by alert_ready")
                self.advance(max(0, self.owed_start - self.cycle))
            self.advance(gap + 1)
            self.sample(data, first, tag)
        elif kind == "W":
            addr, data = args[0], args[1]
            self.apb_access()
            resp = self.reg_write(addr, data)
            if len(args) > 2 and args[2] != "x" and args[2] != resp:
                raise CaseError(f"W {addr:03x}: case expects resp {args[2]}, model gives {resp}")
            event = Event("W", addr, data, resp if resp == "x" else int(resp))
        elif kind == "R":
            addr = args[0]
            self.apb_access()
            data, mask, resp = self.reg_read(addr)
            if len(args) > 3 and args[3] != "x":
                given_mask = args[2]
                if (args[1] ^ data) & given_mask & mask or args[3] != resp:
                    raise CaseError(f"R {addr:03x}: case expects {args[1]:08x}/{given_mask:08x}, "
                                    f"model gives {data:08x}/{mask:08x}")
                if given_mask & ~mask:
                    raise CaseError(f"R {addr:03x}: bits {given_mask & ~mask:08x} are not certain")
                mask = given_mask
            event = Event("R", addr, data & mask, mask, resp)
        elif kind == "P":
            addr, mask, value = args
            self.poll(addr, mask, value)
        elif kind == "A":
            self.alert_mode_change(args[0], args[1])
        elif kind == "X":
            cycles = args[0]
            self.expected.append("B")
            self.core_reset()
            self.advance(cycles + 4)
            self.reset_release = self.cycle_min
            self.advance(APB_CYCLES, APB_CYCLES_MIN)
            self.ff_done = 0
        elif kind == "Y":
            self.advance(int(args[0] * 3.2) + APB_CYCLES)
        elif kind == "D":
            self.advance(args[0])
        elif kind == "E":
            self.alert_mode_change(0, 0)
            self.advance(max(0, self.ff_done - self.cycle) + 50)
        else:
            raise ValueError(f"unknown event {kind}")
        self.stim.append(event.line())

    def poll(self, addr, mask, value):
        addr &= 0xFFC
        self.apb_access()
        if addr == ADDR_STATUS and mask & (STATUS_DE_BUSY | STATUS_FF_BUSY) == (
                STATUS_DE_BUSY | STATUS_FF_BUSY) and not value & (STATUS_DE_BUSY | STATUS_FF_BUSY):
            self.wait_passes("poll")
            if self.idle_since_sample >= SETTLE_CYCLES:
                self.passes_settled = True
        if addr == ADDR_STATUS and mask & STATUS_SHADOW_BUSY and not value & STATUS_SHADOW_BUSY:
            self.clear_shadow_busy()
        if self.passes_settled:
            self.clear_shadow_busy()
        data, known, _ = self.reg_read(addr)
        if mask & ~known:
            raise CaseError(f"poll of 0x{addr:03X} on bits the model can't follow")
        if (data ^ value) & mask:
            raise CaseError(f"poll of 0x{addr:03X} never ends: {data:08x} & {mask:08x} != {value:08x}")

    def run(self, events):
        for event in events:
            self.execute(event)
        return self.stim, self.expected

    def summary(self):
        lines = [f"F samples {self.stats['samples']:x}",
                 f"F words {self.stats['words']:x}",
                 f"F cycles_estimate {int(self.cycle):x}"]
        return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("constants", help="print C[k], A[i], K and GAINC")
    run = sub.add_parser("run", help="expected words of a stimulus file")
    run.add_argument("stim")
    run.add_argument("--taps", type=int, default=4)
    run.add_argument("-o", "--output", help="expected-word file (default stdout)")
    args = parser.parse_args()

    if args.command == "constants":
        return 0 if print_constants() else 1

    with open(args.stim) as handle:
        events = parse_stim(handle)
    model = Model(args.taps)
    try:
        model.run(events)
    except CaseError as error:
        sys.stderr.write(f"{args.stim}: {error}\n")
        return 1
    header = f"# Written by model/crocoite_model.py from {args.stim} (NOTCH_TAPS = {args.taps})"
    text = "\n".join([header] + model.expected + model.summary()) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
