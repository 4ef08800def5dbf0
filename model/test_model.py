"""Checks of the reference model itself."""

import cmath
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crocoite_model as cm  # noqa: E402
import gen_cases  # noqa: E402
from crocoite_model import (  # noqa: E402
    CaseError, Event, Model, N_MAX, cordic_rotate, cordic_rotate_raw, cordic_vector, lag0_term,
    lag1_terms, sat16, signed, unfold)

# Derotator output against exact complex arithmetic, in LSBs of the 16-bit result
ROTATE_TOLERANCE = 5
# Vectoring phase, in LSBs of the 16-bit phase (2^-16 cycle), for inputs of 2^15
# and more (normalization brings every gate above 2^18 unless both parts are small)
PHASE_TOLERANCE = 2

CORNERS = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767),
           (32767, 0), (-32768, 0), (0, 32767), (0, -32768)]


def rotation_error(step=3):
    rng = random.Random(5)
    inputs = CORNERS + [(1, 0), (0, 0), (-1, -1)]
    inputs += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(6)]
    worst = 0
    for theta in range(0, 65536, step):
        turn = cmath.exp(-2j * math.pi * theta / 65536) / math.sqrt(2)
        for i, q in inputs:
            exact = complex(i, q) * turn
            i_out, q_out = cordic_rotate(i, q, theta)
            worst = max(worst, abs(i_out - sat16(round(exact.real))),
                        abs(q_out - sat16(round(exact.imag))))
    return worst


# Constants

def test_cos_table_matches_typed_table():
    assert cm.COS_TABLE == cm.TYPED_COS_TABLE
    assert cm.COS_TABLE[0] == 32768 and cm.COS_TABLE[16] == 0


def test_corrupted_table_is_detected():
    corrupted = list(cm.TYPED_COS_TABLE)
    corrupted[5] -= 1
    assert cm.table_differences(cm.COS_TABLE, corrupted) == [(5, 28899, 28898)]


def test_gain_constant():
    assert cm.ATAN_TABLE[0] == 32768
    assert cm.GAINC == 28141
    assert abs(cm.cordic_gain() - 1.6467602578655) < 1e-12


# Derotation

def test_rotation_over_the_whole_circle():
    worst = rotation_error(step=5)
    assert 0 < worst <= ROTATE_TOLERANCE


def test_rotation_check_fails_with_a_wrong_angle_table(monkeypatch):
    corrupted = list(cm.ATAN_TABLE)
    corrupted[3] += 40
    monkeypatch.setattr(cm, "ATAN_TABLE", corrupted)
    assert rotation_error(step=61) > ROTATE_TOLERANCE


def test_saturation_corner_negative_full_scale():
    # (-32768, -32768) turned by +135 degrees lands on +32768 of the I axis
    i_raw, q_raw = cordic_rotate_raw(-32768, -32768, 65536 - 24576)
    assert i_raw > 32767
    i_out, q_out = cordic_rotate(-32768, -32768, 65536 - 24576)
    assert i_out == 32767 and abs(q_out) <= 2


def test_saturation_corner_positive_full_scale():
    # (32767, 32767) turned by -45 degrees sits at 32767, and the iterations
    # overshoot it by one, so the output must clamp rather than wrap
    i_out, q_out = cordic_rotate(32767, 32767, 8192)
    assert i_out == 32767 and abs(q_out) <= 2
    for theta in range(0, 65536, 128):
        i_out, q_out = cordic_rotate(32767, 32767, theta)
        exact = complex(32767, 32767) * cmath.exp(-2j * math.pi * theta / 65536) / math.sqrt(2)
        assert abs(i_out - exact.real) <= ROTATE_TOLERANCE
        assert abs(q_out - exact.imag) <= ROTATE_TOLERANCE


# Vectoring

def test_vectoring_phase_over_the_whole_circle():
    for radius in (32768, 100000, 524287):
        for step in range(0, 65536, 97):
            angle = 2 * math.pi * step / 65536
            x = round(radius * math.cos(angle))
            y = round(radius * math.sin(angle))
            phase, magnitude = cordic_vector(x, y)
            exact = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (phase - exact + 32768) % 65536 - 32768
            assert abs(error) <= PHASE_TOLERANCE, (radius, step, phase)
            assert abs(magnitude / (cm.cordic_gain() * math.hypot(x, y)) - 1) < 1e-3


def test_normalization_keeps_the_phase():
    r1_re, r1_im = -123456789, 98765432
    a_n, b_n, r0_n = cm.normalize(200000000, r1_re, r1_im)
    assert 2 ** 18 <= max(abs(a_n), abs(b_n)) < 2 ** 19
    phase, _ = cordic_vector(a_n, b_n)
    exact = math.atan2(r1_im, r1_re) / (2 * math.pi) * 65536
    assert abs(signed(phase - round(exact), 16)) <= PHASE_TOLERANCE
    assert r0_n == (200000000 << 4) >> 12


# Pulse pair

@pytest.mark.parametrize("taps", [3, 4, 5])
def test_pulse_pair_sums_fit_at_full_scale(taps):
    extremes = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]
    largest_t0 = max(lag0_term(y) for y in extremes)
    largest_t1 = max(max(abs(t) for t in lag1_terms(y, w)) for y in extremes for w in extremes)
    assert largest_t0 == 2 ** 24 and largest_t1 == 2 ** 24
    terms_r0 = N_MAX - taps + 1
    terms_r1 = N_MAX - taps
    assert terms_r0 * largest_t0 < 2 ** 32
    assert terms_r1 * largest_t1 < 2 ** 31

    y = w = (-32768, -32768)
    r0 = 0
    r1 = 0
    for _ in range(terms_r1):
        r0 = (r0 + lag0_term(y)) & cm.MASK32
        r1 = (r1 + lag1_terms(y, w)[0]) & cm.MASK32
    assert r0 == terms_r1 * 2 ** 24
    assert signed(r1, 32) == terms_r1 * 2 ** 24


def test_coherent_block_at_n_max_has_exact_sums():
    # Full-scale corners that alternate in sign from pulse to pulse make a tone
    # at the PRF's Nyquist frequency. Reset parameters give no derotation.
    model = Model(4)
    model.sets[0]["tap"] = [0x7FFF, 0, 0, 0]
    words = [0x7FFF7FFF if pulse % 2 else 0x80008000 for pulse in range(N_MAX)]
    for pulse in range(N_MAX):
        for gate in range(cm.GATES):
            model.execute(Event("S", words[pulse], int(gate == 0), pulse if gate == 0 else 0, 0))

    def notched(i, q):
        x = cordic_rotate(i, q, 0)
        return cm.notch([0x7FFF, 0, 0, 0], [x, (0, 0), (0, 0), (0, 0)])

    y_plus, y_minus = notched(32767, 32767), notched(-32768, -32768)
    assert min(y_plus) > 23000 and max(y_minus) < -23000
    y = [y_plus if pulse % 2 else y_minus for pulse in range(N_MAX)]
    sum_r0 = sum(lag0_term(y[pulse]) for pulse in range(3, N_MAX))
    sum_r1 = sum(lag1_terms(y[pulse], y[pulse - 1])[0] for pulse in range(4, N_MAX))
    assert sum_r1 < -2 ** 28
    assert model.r0[0] == sum_r0
    assert signed(model.r1_re[0], 32) == sum_r1
    assert signed(model.r1_im[0], 32) == 0
    valid, phase = model.prfa[0]
    assert valid and abs(signed(phase - 32768, 16)) <= PHASE_TOLERANCE


# Unfolding

def test_unfolding_beyond_the_prf_b_nyquist():
    params = gen_cases.radar_params(4, 6, 0)
    vnyq_a, vnyq_b = gen_cases.nyquist(gen_cases.PRF_A), gen_cases.nyquist(gen_cases.PRF_B)
    recovered_beyond = 0
    for tenth in range(-400, 401, 7):
        velocity = tenth / 10
        phase_a = signed(round(velocity / vnyq_a * 32768), 16)
        phase_b = signed(round(velocity / vnyq_b * 32768), 16)
        result = unfold(params, phase_a, phase_b) / 256
        assert abs(result - velocity) < 0.05, velocity
        recovered_beyond += abs(velocity) > vnyq_b
    assert recovered_beyond > 40


def test_unfolding_check_rejects_an_unprogrammed_extended_nyquist():
    params = gen_cases.radar_params(4, 6, 0)
    params["vext"] = 0
    velocity = 30.0
    phase_a = signed(round(velocity / gen_cases.nyquist(gen_cases.PRF_A) * 32768), 16)
    phase_b = signed(round(velocity / gen_cases.nyquist(gen_cases.PRF_B) * 32768), 16)
    assert abs(unfold(params, phase_a, phase_b) / 256 - velocity) > 10


# Registers and framing

def run(events, taps=4):
    model = Model(taps)
    for event in events:
        model.execute(event)
    return model


def test_register_reset_values_and_refusals():
    model = run([Event("D", 100)])
    assert model.reg_read(0x000) == (0x43505753, 0xFFFFFFFF, 0)
    assert model.reg_read(0x100)[0] == 64
    assert model.reg_read(0x12C)[0] == 0x7FFF
    assert model.reg_read(0x130)[0] == 0x40
    assert model.reg_read(0x134)[0] == 0x22
    assert model.reg_read(0x144)[0] == 0xC000
    assert model.reg_read(0x150) == (0, 0xFFFFFFFF, 1)
    assert model.reg_read(0x008)[0] == 4 << 20
    assert model.reg_write(0x100, 5) == 1
    assert model.reg_write(0x100, 6) == 0
    assert model.reg_write(0x130, 0x03 | 0x40) == 1
    assert model.reg_write(0x134, 0x20) == 1
    assert model.reg_write(0x000, 0) == 1
    assert model.reg_write(0x150, 0) == 1
    assert model.reg_read(0x100)[0] == 6


def test_commit_switches_at_the_next_block_and_refuses_while_busy():
    samples = [Event("S", 0, int(gate == 0), 0, 0) for gate in range(256)]
    model = run([Event("W", 0x100, 6), Event("W", 0x004, 1)] + samples)
    assert model.active == 1 and model.block.pulses == 6
    assert model.shadow_busy == 0
    assert model.reg_read(0x100)[0] == 6
    model.execute(Event("W", 0x108, 30000))
    model.execute(Event("W", 0x004, 1))
    last_pulses = [Event("S", 0, int(gate == 0), pulse if gate == 0 else 0, 0)
                   for pulse in range(1, 6) for gate in range(256)]
    for event in last_pulses + [Event("S", 0, 1, 0, 0)]:
        model.execute(event)
    assert model.active == 0 and model.shadow_busy == 1
    assert model.reg_write(0x104, 1) == 1
    assert model.reg_write(0x004, 1) == 1
    model.execute(Event("P", 0x008, 2, 0))
    assert model.sets[1]["tilt_cos"] == 30000
    assert model.reg_write(0x104, 1) == 0
    assert model.shadow()["tilt_cos"] == 30000


def test_write_with_unknown_shadow_state_is_refused_by_the_model():
    model = Model(4)
    model.shadow_busy = None
    with pytest.raises(CaseError):
        model.reg_write(0x104, 1)


def test_errors_are_sticky_and_cleared_by_writing_one():
    events = [Event("S", 0, int(gate == 0), 0, 0) for gate in range(100)]
    events += [Event("S", 0, int(gate == 0), 0, 0) for gate in range(256)]
    events += [Event("S", 0, 1, 5, 0)]
    model = run(events)
    assert model.errors == 0b101
    model.execute(Event("W", 0x00C, 1))
    assert model.errors == 0b100


def test_stimulus_file_round_trip(tmp_path):
    model = gen_cases.apb_resets(4, 11)
    stim = tmp_path / "case.stim"
    stim.write_text("\n".join(model.stim) + "\n")
    again = Model(4)
    again.run(cm.parse_stim(stim.read_text().splitlines()))
    assert again.expected == model.expected
    assert again.stim == model.stim


def test_fullscale_words_depend_on_saturation(monkeypatch):
    reference = gen_cases.fullscale(4, 3)
    assert reference.stats["saturated"] > 0

    clamping = cm.derotate

    def wrapping(i_in, q_in, theta):
        i_out, q_out = cordic_rotate_raw(i_in, q_in, theta)
        _, clamped = clamping(i_in, q_in, theta)
        return (signed(i_out, 16), signed(q_out, 16)), clamped

    monkeypatch.setattr(cm, "derotate", wrapping)
    wrapped = gen_cases.fullscale(4, 3)
    assert wrapped.expected != reference.expected


@pytest.mark.parametrize("offset", [-1, 1])
def test_fullscale_words_depend_on_the_coherence_edge(monkeypatch, offset):
    reference = gen_cases.fullscale(4, 3)
    exact = cm.cordic_vector

    def shifted(x_in, y_in):
        phase, magnitude = exact(x_in, y_in)
        return phase, magnitude + offset

    monkeypatch.setattr(cm, "cordic_vector", shifted)
    moved = gen_cases.fullscale(4, 3)
    assert moved.expected != reference.expected


def test_invalid_gate_check_catches_a_valid_window():
    header = "O 61340000 0"
    good = [header, "O 00640000 0", "O 00650000 0", "O 20700123 0"]
    assert gen_cases.valid_windows_touching(good, 100, 111, 8) == []
    bad = good + ["O 20600123 0"]
    assert gen_cases.valid_windows_touching(bad, 100, 111, 8) == [(0x34, 0x60)]


def test_sector_counter_ambiguity_is_flagged():
    model = Model(4)
    model.tracker.count[1] = 1
    model.tracker.last_count = 1
    model.ffactor(0, 16)
    assert model.stats["sector_count_ambiguous"] == 1


def test_stream_held_for_ever_is_refused():
    events = [Event("W", 0x100, 6), Event("W", 0x004, 1)]
    for prf in (0, 1):
        for index in range(6):
            for gate in range(256):
                events.append(Event("S", 0, int(gate == 0), ((prf << 6) | index) if gate == 0 else 0, 0))
    model = run(events + [Event("A", 2, 0)])
    for event in events[2:]:
        model.execute(event)
    with pytest.raises(CaseError):
        model.execute(Event("S", 0, 1, 0, 0))


def test_access_right_after_a_core_reset_is_refused():
    model = run([Event("X", 2)])
    with pytest.raises(CaseError):
        model.execute(Event("R", 0x008))
