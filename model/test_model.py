#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-computed checks of the reference model
# ============================================================================

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import moira_model as model  # noqa: E402
import numpy as np           # noqa: E402

MODEL_DIR = Path(__file__).resolve().parent


# ----------------------------------------------------------------------------
# Saturating accumulation
# ----------------------------------------------------------------------------

def test_sat32():
    assert model.sat32(2147483647 + 5) == 2147483647
    assert model.sat32(-2147483648 - 7) == -2147483648
    assert model.sat32(-12345) == -12345


def test_accumulate_saturates_in_tap_order():
    # Channel 0 hits the top in frame 0 and then falls by 100. Channel 1 hits
    # the bottom in frame 1 and then rises by 127. Channel 2 never saturates.
    taps    = np.array([[100, 100], [-128, 127]])
    weights = np.array([[1, -1], [1, 1], [127, -127]])
    bias    = np.array([2147483638, -2147483643, 5])

    totals = model.accumulate(taps, weights, bias)
    assert totals[0].tolist() == [2147483547, -2147483443, 5]
    assert totals[1].tolist() == [2147483383, -2147483521, -32380]

    assert (model.accumulate_in_order(taps, weights, bias) == totals).all()


def test_accumulate_matches_scalar_loop():
    rng     = np.random.RandomState(7)
    taps    = rng.randint(-128, 128, size=(6, 300))
    weights = rng.randint(-127, 128, size=(16, 300))
    bias    = rng.randint(-100000, 100000, size=16)
    bias[3] = 2147483647 - 50000
    bias[9] = -2147483648 + 50000

    totals = model.accumulate(taps, weights, bias)
    for frame in range(taps.shape[0]):
        for channel in range(weights.shape[0]):
            total = int(bias[channel])
            for tap in range(taps.shape[1]):
                total = model.sat32(total + int(taps[frame, tap]) * int(weights[channel, tap]))
            assert totals[frame, channel] == total


# ----------------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------------

def test_round_half_up():
    assert model.round_shift(5, 1) == 3
    assert model.round_shift(-5, 1) == -2
    assert model.round_shift(-1, 1) == 0
    assert model.round_shift(-6, 2) == -1
    assert model.round_shift(-7, 2) == -2
    assert model.round_shift(-10, 2) == -2
    assert model.round_shift(-11, 2) == -3
    assert model.round_shift(-9, 0) == -9


def test_requantize_relu_and_clip():
    assert model.requantize(-3, 1, 1) == 0
    assert model.requantize(-1, 1, 1) == 0
    assert model.requantize(1, 1, 1) == 1
    assert model.requantize(253, 1, 1) == 127
    assert model.requantize(255, 1, 1) == 127
    assert model.requantize(42, 3, 0) == 126
    assert model.requantize(43, 3, 0) == 127
    assert model.requantize(1000, 65535, 20) == 62
    assert model.requantize(-2147483648, 65535, 31) == 0
    assert model.requantize(2147483647, 65535, 31) == 127


def test_layer_reads_causal_context():
    layer = model.Layer(3, 2, np.array([[1, 10, 100]]), np.array([0]), np.array([1]))
    frames = np.array([[1], [2], [3]])
    assert model.layer_totals(frames, layer)[:, 0].tolist() == [100, 210, 321]
    assert model.layer_forward(frames, layer)[:, 0].tolist() == [25, 53, 80]

    layer  = model.Layer(2, 0, np.array([[1, 10, 100, 1000]]), np.array([-4]), np.array([1]))
    frames = np.array([[1, 2], [3, 4]])
    assert model.layer_totals(frames, layer)[:, 0].tolist() == [2096, 4317]


# ----------------------------------------------------------------------------
# Pooling and decision
# ----------------------------------------------------------------------------

def test_pool_floor_mean_and_sqrt():
    mean, std = model.pool(np.array([[0, 3, 0, 10], [1, 4, 127, 20], [1, 4, 127, 35]]))
    assert mean.tolist() == [0, 3, 84, 21]
    assert std.tolist() == [0, 2, 60, 11]

    mean, std = model.pool(np.array([[0, 3, 10], [1, 4, 20]]))
    assert mean.tolist() == [0, 3, 15]
    assert std.tolist() == [0, 1, 5]

    mean, std = model.pool(np.array([[0, 127]]))
    assert mean.tolist() == [0, 127]
    assert std.tolist() == [0, 0]


def test_decision_at_boundary():
    embedding = np.zeros(128, dtype=np.int64)
    vector    = np.zeros(128, dtype=np.int64)
    embedding[:2] = [3, 4]
    vector[:2]    = [4, 3]

    assert model.score(embedding, vector, 60397, 25) == (24, 25, True)
    assert model.score(embedding, vector, 60398, 25) == (24, 25, False)

    embedding[:2] = [1, 0]
    vector[:2]    = [1, 1]
    assert model.score(embedding, vector, 32768, 2) == (1, 1, True)
    assert model.score(embedding, vector, 32769, 2) == (1, 1, False)

    vector[:2] = [-1, 5]
    assert model.score(embedding, vector, 0, 26) == (-1, 1, False)
    vector[:2] = [0, 5]
    assert model.score(embedding, vector, 0, 25) == (0, 1, False)


def test_result_packet():
    embedding = np.zeros(128, dtype=np.int64)
    embedding[:9] = [1, 2, 3, 4, 5, 6, 7, 127, 9]

    beats = model.result_beats(model.Result(9, 1, embedding, -5, 3, 0, 0, False))
    assert len(beats) == 17
    assert beats[0] == (0, 0x7F07060504030201)
    assert beats[1] == (0, 0x0000000000000009)
    assert beats[15] == (0, 0)
    assert beats[16] == (1, 0x09000003FFFFFFFB)

    beats = model.result_beats(model.Result(15, 1, embedding, 24, 25, 0, 0, True))
    assert beats[16] == (1, 0x8F00001900000018)

    beats = model.result_beats(model.Result(15, 1, embedding, 24, 25, 0, 0, True, True))
    assert beats[16] == (1, 0x4F00001900000018)
    assert beats[:16] == model.result_beats(model.Result(15, 1, embedding, 24, 25, 0, 0, True))[:16]

    beats = model.result_beats(model.Result(9, 1, embedding, -5, 3, 0, 0, False, True))
    assert beats[16] == (1, 0x49000003FFFFFFFB)


# ----------------------------------------------------------------------------
# Minimum utterance length
# ----------------------------------------------------------------------------

def constant_network():
    # Every layer output is 1, so the embedding is 5 in its first 8 values
    layers = [model.Layer(1, 0, np.zeros((8, 8), dtype=np.int64), np.ones(8, dtype=np.int64),
                          np.ones(8, dtype=np.int64)) for _ in range(5)]
    layers.append(model.Layer(1, 0, np.zeros((8, 16), dtype=np.int64), np.full(8, 5, dtype=np.int64),
                              np.ones(8, dtype=np.int64)))
    return layers


def test_short_below_minimum():
    network = constant_network()
    vectors = [np.ones(128, dtype=np.int64)] * model.SPEAKERS
    zeros   = [0] * model.SPEAKERS
    norms   = [128] * model.SPEAKERS

    def decide(count, min_frames):
        frames = np.zeros((count, 8), dtype=np.int64)
        return model.run_utterance(frames, 3, network, vectors, zeros, norms, min_frames)

    released = decide(3, 0)
    assert (released.dot, released.energy, released.accept, released.short) == (40, 200, True, False)
    assert model.result_beats(released)[16] == (1, 0x830000C800000028)

    for count, min_frames, short in [(3, 3, False), (3, 4, True), (1, 1, False), (1, 2, True),
                                     (1, 16383, True), (16383, 16383, False), (16383, 0, False)]:
        result = decide(count, min_frames)
        assert result.short == short, (count, min_frames)
        assert result.decision == (not short)
        assert (result.dot, result.energy, result.accept) == (40, 200, True)
        assert model.result_beats(result)[:16] == model.result_beats(released)[:16]

    assert model.result_beats(decide(3, 4))[16] == (1, 0x430000C800000028)


# ----------------------------------------------------------------------------
# Ports and registers
# ----------------------------------------------------------------------------

def zero_tile(code, taps):
    return [(0, code | (taps << 16))] + [(0, 0)] * (5 + taps) + [(1, 0)]


def test_tile_fields():
    writes = [(0x004, 8)] + [(0x010 + index, 0x0101) for index in range(6)]
    config = model.apply_registers(writes)

    tile = [(0, 0x0000000000080001),
            (0, 0xFFFFFFFE00000001),
            (0, 0x0000000000000000),
            (0, 0x0000000000000000),
            (0, 0x80000000FFFFFFFF),
            (0, 0x0004000300020001),
            (0, 0xFFFF000000000000),
            (0, 0x810000000000007F)] + [(0, 0)] * 6 + [(1, 0x0000000000000080)]
    beats = tile + sum((zero_tile(code, 8) for code in (2, 3, 4, 5)), []) + zero_tile(6, 16)

    layers = model.decode_tiles(beats, config)
    assert layers[0].bias.tolist() == [1, -2, 0, 0, 0, 0, -1, -2147483648]
    assert layers[0].scale.tolist() == [1, 2, 3, 4, 0, 0, 0, 65535]
    assert layers[0].weights[:, 0].tolist() == [127, 0, 0, 0, 0, 0, 0, -127]
    assert layers[0].weights[:, 7].tolist() == [-128, 0, 0, 0, 0, 0, 0, 0]
    assert layers[5].weights.shape == (8, 16)

    bad = list(beats)
    bad[15] = (0, 0x0000000000080003)
    try:
        model.decode_tiles(bad, config)
    except ValueError:
        return
    raise AssertionError("a wrong header was accepted")


def test_min_frames_register():
    assert model.apply_registers([]).min_frames == 0
    assert model.apply_registers([(0x005, 0xFFFFFFFF)]).min_frames == 0x3FFF
    assert model.apply_registers([(0x005, 0x00012345)]).min_frames == 0x2345

    config = model.apply_registers([(0x005, 20), (0x004, 16)])
    assert (config.min_frames, config.feat_channels) == (20, 16)
    config = model.apply_registers([(0x004, 16), (0x005, 0x4003), (0x006, 7), (0x015, 0x1001)])
    assert (config.min_frames, config.feat_channels) == (3, 16)


def test_enroll_halves_in_both_orders():
    writes = [(0x401, 0x08070605), (0x400, 0x04030201),
              (0x400, 0xFFFFFFFF),
              (0x402, 0x0000FF81), (0x403, 0x7F000000)]
    writes += [(0x400 + 2 * word + half, 0) for word in range(2, 16) for half in (0, 1)]
    writes += [(0x420, 0x11111111)]

    vectors = model.apply_registers(writes).vectors
    assert vectors[0][:16].tolist() == [1, 2, 3, 4, 5, 6, 7, 8, -127, -1, 0, 0, 0, 0, 0, 127]
    assert vectors[1] is None


def test_feature_framing():
    beats = [(0x00, 0, 0x11),
             (0x13, 0, 0x01), (0x1C, 0, 0x02), (0x10, 1, 0x03), (0x05, 1, 0xFF)]
    utterances, errors = model.split_utterances(beats, 16)
    assert errors == model.ERROR_FEAT_DISCARD | model.ERROR_FEAT_FRAMING
    assert len(utterances) == 1
    assert utterances[0][0] == 3
    assert utterances[0][1][:, 0].tolist() == [1, 3]
    assert utterances[0][1][:, 8].tolist() == [2, -1]

    beats  = [(0x12, 0, 0)] + [(0x00, 0, frame & 0x7F) for frame in range(1, 16390)]
    beats += [(0x00, 1, 0), (0x14, 1, 0x55)]
    utterances, errors = model.split_utterances(beats, 8)
    assert errors == model.ERROR_FEAT_OVERLONG
    assert [frames.shape[0] for _, frames in utterances] == [16383, 1]
    assert utterances[0][1][16382, 0] == 16382 & 0x7F
    assert utterances[1][0] == 4


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_cases_match_generator():
    run = subprocess.run([sys.executable, str(MODEL_DIR / "make_cases.py"), "--check"],
                         capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "cases match their generator" in run.stdout


def main():
    tests    = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
