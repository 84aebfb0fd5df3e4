# =============================================================================
# test_model.py
# Hand-worked checks of the reference model
# =============================================================================

import filecmp
import pathlib
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import sga_irq_model as irq_model
import sga_model as model

MODEL_DIR = pathlib.Path(__file__).resolve().parent


def product_by_partial_products(score, weight):
    """Columns 2^-4 and up kept, the 2^-5 column added into the 2^-4 column."""
    total = np.zeros(np.broadcast(score, weight).shape, dtype=np.int64)
    for i in range(8):
        for j in range(8):
            bit = ((score >> i) & 1) * ((weight >> j) & 1)
            if i + j >= 4:
                total += bit << (i + j - 4)
            elif i + j == 3:
                total += bit
    return total


DEFINITION = product_by_partial_products(np.arange(256)[:, None], np.arange(256)[None, :])


# =============================================================================
# Truncated product
# =============================================================================

def test_product_matches_definition_for_all_operands():
    assert DEFINITION.shape == (256, 256)
    assert np.array_equal(model.PRODUCT, DEFINITION)


@pytest.mark.parametrize("score, weight, expected", [
    (0,   255, 0),
    (255, 0,   0),
    (1,   1,   0),
    (7,   1,   0),
    (8,   1,   1),
    (16,  1,   1),
    (24,  1,   2),
    (1,   8,   1),
    (128, 1,   8),
    (255, 1,   16),
    (15,  15,  15),
    (40,  48,  120),
    (40,  64,  160),
    (200, 96,  1200),
    (255, 255, 4065),
])
def test_product_hand_worked(score, weight, expected):
    assert model.truncated_product(score, weight) == expected


# =============================================================================
# Rounding and saturation
# =============================================================================

@pytest.mark.parametrize("total, expected", [
    (0,     0),
    (7,     0),
    (8,     1),
    (23,    1),
    (24,    2),
    (4071,  254),
    (4072,  255),
    (4087,  255),
    (4088,  255),
    (20325, 255),
])
def test_round_saturate(total, expected):
    assert model.round_saturate(np.int64(total)) == expected


def test_largest_sum_within_the_weight_promise():
    # T(s, W) rises with s, so the largest sum for weights adding up to at most
    # 256 uses scores of 255
    best = np.full(257, -1)
    best[0] = 0
    for _ in range(5):
        step = np.full(257, -1)
        for used in np.flatnonzero(best >= 0):
            for weight in range(min(255, 256 - used) + 1):
                total = best[used] + model.truncated_product(255, weight)
                step[used + weight] = max(step[used + weight], total)
        best = step
    assert best.max() == 4084
    assert (best.max() + 8) >> 4 == 255


def test_update_hand_worked():
    # weights are multiples of 16, so every product is exact
    score = np.array([200, 200, 200])
    weights = np.array([96, 32, 64, 48, 16])
    previous = np.array([50, 60, 70])
    result = model.update(score, weights, previous, np.int64(90))
    assert list(result) == [104, 115, 106]


def test_update_rounds_half_up():
    weights = np.array([16, 0, 0, 0, 0])
    zero = np.zeros(1, dtype=np.int64)
    assert model.update(np.array([8]), weights, zero, np.int64(0))[0] == 1
    assert model.update(np.array([7]), weights, zero, np.int64(0))[0] == 0


def test_update_saturates():
    full = np.full(4, 255)
    result = model.update(full, np.full(5, 255), full, np.int64(255))
    assert list(result) == [255] * 4


# =============================================================================
# Boundary rules
# =============================================================================

def constant_frame(pairs, lines, disparities):
    scores = np.full((2 * pairs, lines, model.STRIP_WIDTH, disparities), 100)
    weights = np.broadcast_to(np.array([128, 32, 32, 32, 32]),
                              (2 * pairs, lines, model.STRIP_WIDTH, 4, 5))
    return model.aggregate_strips(scores, weights)


def missing_masks(strips, lines):
    shape = (strips, lines, model.STRIP_WIDTH)
    left = np.zeros(shape, dtype=bool)
    left[:, :, 0] = True
    left[0, :, 16] = True
    first_line = np.zeros(shape, dtype=bool)
    first_line[:, 0] = True
    last_index = np.zeros(shape, dtype=bool)
    last_index[:, :, 95] = True
    return [left, left | first_line, first_line, last_index | first_line]


@pytest.mark.parametrize("disparities", [64, 32])
def test_missing_previous_pixel(disparities):
    # with q missing only T(100, 128) = 800 is left, so A = 50
    result = constant_frame(2, 3, disparities)
    for r, missing in enumerate(missing_masks(4, 3)):
        assert np.all(result[r][missing] == 50), model.DIRECTIONS[r]
        assert np.all(result[r][~missing] > 50), model.DIRECTIONS[r]


@pytest.mark.parametrize("disparities", [64, 32])
def test_missing_neighbour_disparity(disparities):
    # strip 1, index 1 follows a left pixel of 50 everywhere: 800 + 4 * 100 inside,
    # 800 + 3 * 100 at d = 0 and d = D - 1
    result = constant_frame(1, 1, disparities)
    expected = [69] + [75] * (disparities - 2) + [69]
    assert list(result[model.LEFT, 1, 0, 1]) == expected


def test_left_edge_of_strip_zero():
    strips, lines = 2, 3
    scores = np.full((strips, lines, model.STRIP_WIDTH, 64), 40)
    scores[0, :, :16] = 255
    weights = np.broadcast_to(np.array([64, 48, 48, 48, 48]),
                              (strips, lines, model.STRIP_WIDTH, 4, 5))
    result = model.aggregate_strips(scores, weights)
    output = model.aggregate_output(scores, weights)

    assert output[0, :, 0].max() <= 40
    assert result[:, 0, :, 16].max() <= 40
    assert np.all(output[0, 0, 0] == 10)

    # the warm-up pixel left of frame column 0 is well above 40, so the rule matters
    warm = result[model.LEFT, 0, 0, 15]
    assert warm.min() > 40
    leaked = model.update(scores[0, 0, 16], weights[0, 0, 16, model.LEFT], warm, warm.max())
    assert leaked.max() > 40


def test_near_field_uses_only_its_disparities():
    rng = np.random.default_rng(7)
    scores = rng.integers(0, 256, size=(2, 2, model.STRIP_WIDTH, 64))
    weights = gen_cases.random_weights(rng, (2, 2, model.STRIP_WIDTH, 4))
    near = model.aggregate_strips(scores[..., :32], weights)
    far = model.aggregate_strips(scores, weights)
    assert near.shape[-1] == 32
    assert not np.array_equal(near, far[..., :32])

    scores[..., 32:] = 255
    assert np.array_equal(model.aggregate_strips(scores[..., :32], weights), near)


# =============================================================================
# Scalar cross-check of the vectorised frame
# =============================================================================

def aggregate_by_pixel(scores, weights):
    strips, lines, width, disparities = scores.shape
    result = np.zeros((4, strips, lines, width, disparities), dtype=np.int64)
    steps = {model.LEFT: (0, -1), model.UPPER_LEFT: (-1, -1),
             model.UP: (-1, 0), model.UPPER_RIGHT: (-1, 1)}
    for strip in range(strips):
        for line in range(lines):
            for index in range(width):
                for r, (dy, dx) in steps.items():
                    y, x = line + dy, index + dx
                    present = 0 <= y and 0 <= x < width
                    if r in (model.LEFT, model.UPPER_LEFT) and strip == 0 and index == 16:
                        present = False
                    previous = result[r, strip, y, x] if present else np.zeros(disparities, int)
                    w = weights[strip, line, index, r]
                    for d in range(disparities):
                        below = previous[d - 1] if d > 0 else 0
                        above = previous[d + 1] if d < disparities - 1 else 0
                        total = (DEFINITION[scores[strip, line, index, d], w[0]]
                                 + DEFINITION[below, w[1]]
                                 + DEFINITION[previous[d], w[2]]
                                 + DEFINITION[above, w[3]]
                                 + DEFINITION[previous.max(), w[4]])
                        result[r, strip, line, index, d] = min(255, (total + 8) >> 4)
    return result


def test_frame_matches_pixel_by_pixel():
    rng = np.random.default_rng(11)
    scores = rng.integers(0, 256, size=(2, 3, model.STRIP_WIDTH, 16))
    weights = rng.integers(0, 80, size=(2, 3, model.STRIP_WIDTH, 4, 5))
    assert np.array_equal(model.aggregate_strips(scores, weights),
                          aggregate_by_pixel(scores, weights))


# =============================================================================
# Column map and link order
# =============================================================================

@pytest.mark.parametrize("strip, index, column", [
    (0, 0, -16), (0, 16, 0), (0, 95, 79), (1, 0, 64), (1, 16, 80),
    (2, 16, 160), (14, 16, 1120), (15, 16, 1200), (15, 95, 1279),
])
def test_frame_column(strip, index, column):
    assert model.frame_column(strip, index) == column


@pytest.mark.parametrize("pairs, first, last", [
    (1, [0, 80, 1, 81, 2, 82], 159),
    (2, [0, 80, 1, 81, 2, 82], 319),
    (8, [0, 80, 1, 81, 2, 82], 1279),
])
def test_output_columns(pairs, first, last):
    order = model.output_order(pairs, 2)
    assert len(order) == 2 * 160 * pairs
    for line in range(2):
        columns = [model.frame_column(s, i) for s, y, i in order if y == line]
        assert columns[:6] == first
        assert columns[-1] == last
        assert sorted(columns) == list(range(160 * pairs))


def test_output_order_of_pairs():
    order = model.output_order(8, 2)
    assert order[0] == (0, 0, 16)
    assert order[160] == (0, 1, 16)
    assert order[320] == (2, 0, 16)
    assert order[-1] == (15, 1, 95)


# =============================================================================
# Link formats
# =============================================================================

def test_cost_beat_layout():
    scores = np.zeros((2, 1, model.STRIP_WIDTH, 64), dtype=np.int64)
    scores[0, 0, 0] = np.arange(1, 65)
    scores[1, 0, 0] = 0x80 + np.arange(64)
    beats = model.cost_beats(scores, 1)
    assert len(beats) == 2 * 96 * 8
    assert int(beats[0]) == 0x0807060504030201
    assert int(beats[7]) == 0x403F3E3D3C3B3A39
    assert int(beats[8]) == 0x8786858483828180
    assert int(beats[16]) == 0


def test_weight_beat_layout():
    weights = np.zeros((2, 1, model.STRIP_WIDTH, 4, 5), dtype=np.int64)
    weights[0, 0, 0] = np.arange(1, 21).reshape(4, 5)
    weights[1, 0, 0, model.UPPER_RIGHT, 4] = 0xAB
    beats = model.weight_beats(weights, 1)
    assert [int(b) for b in beats[:5]] == [
        0x04030201, 0x08070605, 0x0C0B0A09, 0x100F0E0D, 0x14131211]
    assert [int(b) for b in beats[5:10]] == [0, 0, 0, 0, 0xAB000000]


def test_disp_beat_layout():
    output = np.zeros((2, 1, 80, 32), dtype=np.int64)
    output[0, 0, 0, :8] = np.arange(1, 9)
    output[1, 0, 0, 24:] = 0xF0 + np.arange(8)
    beats = model.disp_beats(output, 1)
    assert len(beats) == 2 * 80 * 4
    assert int(beats[0]) == 0x0807060504030201
    assert int(beats[7]) == 0xF7F6F5F4F3F2F1F0


def test_link_round_trip():
    rng = np.random.default_rng(3)
    scores = rng.integers(0, 256, size=(4, 2, model.STRIP_WIDTH, 32))
    weights = rng.integers(0, 256, size=(4, 2, model.STRIP_WIDTH, 4, 5))
    assert np.array_equal(
        model.scores_from_beats(model.cost_beats(scores, 2), 2, 2, 32), scores)
    assert np.array_equal(
        model.weights_from_beats(model.weight_beats(weights, 2), 2, 2), weights)


@pytest.mark.parametrize("pairs, lines, near, counts", [
    (1, 4,   False, (6144, 3840, 5120)),
    (1, 4,   True,  (3072, 3840, 2560)),
    (8, 720, False, (8847360, 5529600, 7372800)),
])
def test_beat_counts(pairs, lines, near, counts):
    result = model.beat_counts(pairs, lines, near)
    assert (result["cost_beats"], result["weight_beats"], result["disp_beats"]) == counts


# =============================================================================
# Generated cases and command line
# =============================================================================

def test_random_weights_respect_the_sum():
    rng = np.random.default_rng(5)
    weights = gen_cases.random_weights(rng, (1000, 4))
    assert weights.min() >= 0 and weights.max() <= 255
    assert weights.sum(axis=-1).max() <= 256
    exact = gen_cases.split_weights(rng, np.full((1000, 4), 256))
    assert np.all(exact.sum(axis=-1) == 256) and exact.max() <= 255


def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True)
    committed = gen_cases.CASES_DIR
    names = sorted(p.name for p in tmp_path.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, names, shallow=False)
    assert not mismatch and not errors


def test_command_line_check():
    case = gen_cases.CASES_DIR / "random_d32"
    run = subprocess.run(
        [sys.executable, str(MODEL_DIR / "sga_model.py"), "--cfg", f"{case}.cfg",
         "--cost", f"{case}.cost.hex", "--weight", f"{case}.weight.hex",
         "--check", f"{case}.disp.hex"],
        capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr
    assert run.stdout.startswith("PASS")


# =============================================================================
# Interrupt registers
# =============================================================================

DONE = irq_model.CONFIG_DONE


def busy_edges(fall, count):
    """CONFIG_BUSY for each edge's cycle, falling at edge fall."""
    return [1 if k <= fall else 0 for k in range(count)]


def test_config_done_sets_one_edge_after_the_fall():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=DONE)
    trace = irq_model.run(registers, [dict(busy=b) for b in busy_edges(3, 8)])
    status = [s for s, _ in trace]
    irq = [i for _, i in trace]
    assert status[:4] == [0, 0, 0, 0] and status[4:] == [DONE] * 4
    assert irq[:5] == [0] * 5 and irq[5:] == [1] * 3


def test_clear_at_the_edge_of_the_set_leaves_it_set():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=DONE)
    trace = irq_model.run(registers, [dict(busy=b, clear=DONE) for b in busy_edges(3, 8)])
    assert [s for s, _ in trace] == [0, 0, 0, 0, DONE, 0, 0, 0]
    assert [i for _, i in trace] == [0, 0, 0, 0, 0, 1, 0, 0]


def test_clear_without_an_event_clears():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=DONE)
    irq_model.run(registers, [dict(busy=b) for b in busy_edges(0, 4)])
    assert registers.status == DONE and registers.irq == 1
    assert registers.edge(busy=0, clear=DONE) == (0, 1)
    assert registers.edge(busy=0) == (0, 0)


def test_clear_of_another_bit_leaves_the_set():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=DONE)
    trace = irq_model.run(registers, [dict(busy=b, clear=irq_model.EVENTS) for b in busy_edges(2, 6)])
    assert [s for s, _ in trace] == [0, 0, 0, DONE, DONE, DONE]
    assert registers.edge(busy=0, clear=DONE, events=irq_model.FRAME_DONE) == (irq_model.FRAME_DONE, 1)
    assert registers.edge(busy=0) == (irq_model.FRAME_DONE, 0)


def test_event_meeting_a_clear_of_its_own_bit_stays_set():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=irq_model.EVENTS)
    assert registers.edge(busy=1, clear=irq_model.EVENTS, events=irq_model.FRAME_DROPPED) == (
        irq_model.FRAME_DROPPED, 0)
    assert registers.edge(busy=1, clear=irq_model.FRAME_DROPPED) == (0, 1)
    assert registers.edge(busy=1) == (0, 0)


def reset_then_send(enable_after=None, enable_before=None, fall=12):
    """A fabric reset of three edges, then the reset send until edge fall."""
    registers = irq_model.IrqRegisters()
    registers.edge(busy=0, enable=enable_before)
    trace = [registers.edge(busy=1, reset=True) for _ in range(3)]
    for k in range(fall + 4):
        trace.append(registers.edge(busy=int(k <= fall), enable=enable_after if k == 2 else None))
    return registers, trace


def test_reset_send_sets_config_done_without_irq():
    registers, trace = reset_then_send()
    assert all(s == 0 for s, _ in trace[:3 + 13]) and trace[3 + 13][0] == DONE
    assert registers.status == DONE and all(i == 0 for _, i in trace)


def test_reset_send_raises_irq_when_enabled_after_the_release():
    registers, trace = reset_then_send(enable_after=DONE)
    irq = [i for _, i in trace]
    assert irq.index(1) == 3 + 12 + 2


def test_enable_before_the_reset_is_cleared():
    registers, trace = reset_then_send(enable_before=irq_model.EVENTS | DONE)
    assert registers.enable == 0 and registers.status == DONE
    assert all(i == 0 for _, i in trace)


def test_reset_clears_irq_from_any_state():
    registers = irq_model.IrqRegisters()
    registers.status, registers.enable, registers.irq, registers.busy_before = 0x1F, 0x1F, 1, 0
    assert registers.edge(busy=1, reset=True) == (0, 0)
    assert registers.edge(busy=1) == (0, 0)


def test_core_reset_during_a_send_sets_config_done_once():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=DONE)
    levels = [1] * 40 + [0] * 10
    sets = 0
    for k, busy in enumerate(levels):
        before = registers.status
        status, _ = registers.edge(busy=busy, clear=DONE if k == 45 else 0)
        sets += int(status & DONE and not before & DONE)
    assert sets == 1 and registers.status == 0
    irq_model.run(registers, [dict(busy=0)] * 20)
    assert registers.status == 0 and registers.irq == 0


def test_core_reset_after_the_fall_sets_config_done_again():
    registers = irq_model.IrqRegisters()
    registers.edge(busy=1, enable=DONE)
    irq_model.run(registers, [dict(busy=b) for b in busy_edges(2, 6)])
    assert registers.status == DONE
    registers.edge(busy=0, clear=DONE)
    assert registers.status == 0
    irq_model.run(registers, [dict(busy=1)] * 20 + [dict(busy=0)] * 2)
    assert registers.status == DONE


def test_irq_follows_an_enable_write_one_edge_later():
    registers = irq_model.IrqRegisters()
    irq_model.run(registers, [dict(busy=b) for b in busy_edges(1, 4)])
    assert registers.edge(busy=0, enable=DONE) == (DONE, 0)
    assert registers.edge(busy=0) == (DONE, 1)
    assert registers.edge(busy=0, enable=irq_model.EVENTS) == (DONE, 1)
    assert registers.edge(busy=0) == (DONE, 0)


def test_revision_01_has_no_config_done():
    registers = irq_model.IrqRegisters(revision=0x01)
    registers.edge(busy=1, enable=0x1F)
    assert registers.enable == irq_model.EVENTS
    trace = irq_model.run(registers, [dict(busy=b) for b in busy_edges(2, 8)])
    assert all(s == 0 and i == 0 for s, i in trace)
    registers.edge(busy=0, events=irq_model.FRAME_DONE)
    assert registers.status == irq_model.FRAME_DONE
