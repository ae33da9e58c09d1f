#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Test case generator for the Moira-SVE testbench
# ============================================================================

import argparse
import math
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import moira_model as model  # noqa: E402  (pins the thread count before numpy)
import numpy as np           # noqa: E402

ROOT      = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / "tests" / "cases"
FILES     = ("README", "meta.hex", "regs.hex", "features.hex", "weights.hex", "expect.hex")


@dataclass
class CaseSpec:
    seed:          int
    feat_channels: int
    contexts:      tuple
    tiles:         tuple
    utterances:    tuple
    enrolment:     dict
    mixed_halves:  bool  = False
    orphan:        tuple = None
    saturating:    dict  = field(default_factory=dict)
    gentle:        tuple = ()
    min_frames:    int   = None


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Channel c of every tile runs in lane column c, and frame f of a block in
# lane row f % 5 of its group.
LANE_COLUMNS = 8
LANE_ROWS    = 5
SAT_MARGIN   = 1000


def saturating_channels(plan):
    # Layer index -> (channels that saturate at the top, at the bottom)
    biases = {}
    for layer, (top, bottom) in plan.items():
        biases.update({(layer, channel): model.INT32_MAX - SAT_MARGIN for channel in top})
        biases.update({(layer, channel): model.INT32_MIN + SAT_MARGIN for channel in bottom})
    return biases


# Utterances are (frames sent, speaker). Enrolment plans name the utterance
# whose embedding the speaker's vector and threshold are built around. A
# case without min_frames never writes MIN_FRAMES and keeps its reset value.
CASES = {
    "workload": CaseSpec(
        seed          = 4101,
        feat_channels = 80,
        contexts      = (5, 3, 3, 1, 1),
        tiles         = (32, 32, 32, 32, 32, 16),
        utterances    = ((48, 4), (48, 11)),
        enrolment     = {4: ("boundary", 0), 11: ("above", 1)},
    ),
    "short": CaseSpec(
        seed          = 4102,
        feat_channels = 16,
        contexts      = (5, 3, 3, 1, 1),
        tiles         = (2, 2, 2, 2, 2, 2),
        utterances    = ((1, 0), (25, 7), (51, 15), (24, 7), (3, 3), (48, 0), (2, 12), (23, 15)),
        enrolment     = {0: ("boundary", 5), 7: ("equal", 1), 15: ("opposite", 2), 3: ("above", 4), 12: ("open", 6)},
        mixed_halves  = True,
        orphan        = (0, 1),
        saturating    = saturating_channels({0: ((2, 3), (8, 9)),
                                             1: ((6, 7), (12, 13)),
                                             2: ((0, 1), (14, 15)),
                                             4: ((4, 5), (10, 11))}),
        gentle        = (3,),
        min_frames    = 25,
    ),
    "long": CaseSpec(
        seed          = 4115,
        feat_channels = 8,
        contexts      = (5, 3, 3, 1, 1),
        tiles         = (1, 1, 1, 1, 1, 8),
        utterances    = ((16383, 5), (25, 10), (2, 5)),
        enrolment     = {5: ("boundary", 0), 10: ("above", 1)},
    ),
    "overlong": CaseSpec(
        seed          = 4113,
        feat_channels = 8,
        contexts      = (5, 3, 3, 1, 1),
        tiles         = (1, 1, 1, 1, 1, 1),
        utterances    = ((16390, 2), (2, 9)),
        enrolment     = {2: ("boundary", 0), 9: ("opposite", 1)},
        min_frames    = 16383,
    ),
}


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

def choose_shift(scaled):
    positive = np.sort(scaled[scaled > 0])
    anchor   = int(positive[(9 * positive.size) // 10])

    shift = 0
    while model.round_shift(anchor, shift) > 120:
        shift += 1
    return shift


def make_layer(rng, spec, index, inputs, context, tiles):
    channels = 8 * tiles
    taps     = np.vstack([model.splice(frames, context) for frames in inputs])

    if index in spec.gentle:
        limit, scale_low, scale_high = 1, 1, 1
    else:
        limit, scale_low, scale_high = 127, 8192, 65535

    weights = rng.randint(-limit, limit + 1, size=(channels, taps.shape[1])).astype(np.int64)
    scale   = rng.randint(scale_low, scale_high + 1, size=channels).astype(np.int64)
    scale[channels // 2] = scale_high

    # Biases reach the upper quartile of the plain sums' magnitude, so totals
    # of both signs reach the requantizer.
    plain = np.sort(np.abs(taps @ weights.T).ravel())
    reach = int(plain[(3 * plain.size) // 4])
    bias  = rng.randint(-reach, reach + 1, size=channels).astype(np.int64)

    special = [channel for (layer, channel) in spec.saturating if layer == index]
    for channel in special:
        bias[channel] = spec.saturating[(index, channel)]

    totals  = model.accumulate(taps, weights, bias)
    scaled  = totals * scale
    regular = np.setdiff1d(np.arange(channels), special)
    shift   = choose_shift(scaled[:, regular])
    layer   = model.Layer(1 if index == 5 else context, shift, weights, bias, scale)
    outputs = model.requantize(totals, scale, shift)

    # Spread and coverage
    rounded   = model.round_shift(scaled, shift)
    negative  = int((rounded < 0).sum())
    clipped   = int((rounded > 127).sum())
    saturated = 0
    for channel in special:
        running    = np.cumsum(taps * weights[channel], axis=1) + bias[channel]
        saturated += int(((running > model.INT32_MAX) | (running < model.INT32_MIN)).any(axis=1).sum())

    name = f"L{index + 1}" if index < 5 else "P "
    print(f"  {name}  shift {shift:2d}  values {outputs.size:7d}  zero {(outputs == 0).mean():6.1%}  "
          f"127 {(outputs == 127).mean():6.1%}  distinct {np.unique(outputs).size:3d}  "
          f"negative {negative:7d}  clipped {clipped:6d}  saturated {saturated}")

    if negative == 0 or outputs.max() < 64 or not ((outputs > 0) & (outputs < 127)).any():
        raise SystemExit(f"layer {name}: outputs do not spread over 0 to 127")
    if special and saturated == 0:
        raise SystemExit(f"layer {name}: no accumulator saturates")

    boundaries = np.cumsum([0] + [frames.shape[0] for frames in inputs])
    return layer, [outputs[start:end] for start, end in zip(boundaries[:-1], boundaries[1:])]


def make_network(rng, spec, utterances):
    network     = []
    activations = utterances

    for index in range(5):
        layer, activations = make_layer(rng, spec, index, activations, spec.contexts[index], spec.tiles[index])
        network.append(layer)

    pooled = [model.pooled_input(outputs) for outputs in activations]
    layer, _ = make_layer(rng, spec, 5, pooled, 1, spec.tiles[5])
    network.append(layer)
    return network


# ----------------------------------------------------------------------------
# Enrolment
# ----------------------------------------------------------------------------

def enrol(rng, plan, embedding, tiles_p):
    noise = rng.randint(-24, 25, size=model.EMBED_SIZE).astype(np.int64)

    if plan == "opposite":
        vector = np.clip(noise - embedding, -128, 127)
        vector[int(np.argmax(embedding))] = -128
    elif plan == "equal":
        # Outside the embedding's support the vector gets components whose
        # squares add up to |e|^2. Then dot = |e|^2 and |v|^2 = 2|e|^2, and
        # theta = 2^15 meets the decision with equality.
        vector    = embedding.copy()
        remaining = int((embedding * embedding).sum())
        outside   = list(range(8 * tiles_p, model.EMBED_SIZE))
        free      = outside + [item for item in range(8 * tiles_p) if embedding[item] == 0]
        for position in free:
            if remaining == 0:
                break
            step              = min(127, math.isqrt(remaining))
            remaining        -= step * step
            vector[position]  = step if noise[position] >= 0 else -step
        if remaining:
            raise SystemExit("no room for an equal-decision vector")
    else:
        vector = np.clip(embedding + noise, -128, 127)

    norm            = int((vector * vector).sum())
    dot, energy, _  = model.score(embedding, vector, 0, norm)
    boundary        = ((dot * dot) << 16) // (energy * norm) if dot > 0 else 0
    theta           = {"boundary": boundary, "above": boundary + 1, "equal": 1 << 15}.get(plan, 0)

    if plan in ("boundary", "above", "equal", "open") and dot <= 0:
        raise SystemExit(f"{plan} vector has no positive dot product")
    if plan == "opposite" and dot >= 0:
        raise SystemExit("opposite vector has a positive dot product")
    if plan == "equal" and (dot * dot) << 16 != theta * energy * norm:
        raise SystemExit("equal vector misses the boundary")
    if not 0 <= theta <= 0xFFFF or norm >= 1 << 22:
        raise SystemExit(f"{plan} vector: threshold {theta} or norm {norm} out of range")
    return vector, theta, norm


# ----------------------------------------------------------------------------
# File contents
# ----------------------------------------------------------------------------

def descriptor(context, tiles, shift):
    return context | (tiles << 8) | (shift << 16)


def vector_halves(vector):
    halves = []
    for word in range(model.VECTOR_WORDS):
        values = [int(item) & 0xFF for item in vector[8 * word:8 * word + 8]]
        low    = sum(value << (8 * lane) for lane, value in enumerate(values[:4]))
        high   = sum(value << (8 * lane) for lane, value in enumerate(values[4:]))
        halves.append((low, high))
    return halves


def register_writes(spec, network, vectors, thresholds, norms):
    writes = []
    if spec.min_frames is not None:
        writes.append((model.REG_MIN_FRAMES, spec.min_frames))

    writes.append((model.REG_FEAT_CHANNELS, spec.feat_channels))
    for index, layer in enumerate(network):
        writes.append((model.REG_LAYER_DESC + index, descriptor(layer.context, spec.tiles[index], layer.shift)))

    speakers = sorted(spec.enrolment)
    for speaker in speakers:
        writes.append((model.REG_THRESHOLD + speaker, thresholds[speaker]))
        writes.append((model.REG_NORM + speaker, norms[speaker]))

    for speaker in speakers:
        for word, (low, high) in enumerate(vector_halves(vectors[speaker])):
            base  = model.REG_ENROLL + 32 * speaker + 2 * word
            pair  = [(base, low), (base + 1, high)]
            if spec.mixed_halves and (word + speaker) % 2:
                pair.reverse()
            writes.extend(pair)

            # A lone half of a finished word, replaced by the next word's
            # first half, must leave the finished word as it was.
            if spec.orphan == (speaker, word):
                writes.append((base + 1, ~high & 0xFFFFFFFF))
    return writes


def feature_beats(frames, speaker):
    beats = []
    for frame in frames:
        for start in range(0, frame.size, 8):
            data = sum((int(value) & 0xFF) << (8 * lane) for lane, value in enumerate(frame[start:start + 8]))
            user = (0x10 | speaker) if not beats else (speaker ^ 0xF)
            beats.append([user, 0, data])
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


def tile_beats(network):
    # Bit 64 carries wgt_tlast
    beats = []
    for code, layer in zip(model.LAYER_CODES, network):
        channels, taps = layer.weights.shape
        for tile in range(channels // 8):
            rows = range(8 * tile, 8 * tile + 8)
            bias = [int(layer.bias[row]) & 0xFFFFFFFF for row in rows]

            beats.append(code | (tile << 8) | (taps << 16))
            beats.extend(bias[2 * m] | (bias[2 * m + 1] << 32) for m in range(4))
            beats.extend(sum(int(layer.scale[8 * tile + 4 * m + c]) << (16 * c) for c in range(4)) for m in range(2))
            column = layer.weights[8 * tile:8 * tile + 8] & 0xFF
            for tap in range(taps):
                beats.append(sum(int(column[c, tap]) << (8 * c) for c in range(8)))
            beats[-1] |= 1 << 64
    return beats


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

def make_case(name, spec, folder):
    print(f"{name}: seed {spec.seed}")
    rng = np.random.RandomState(spec.seed)

    sent      = [rng.randint(-128, 128, size=(frames, spec.feat_channels)).astype(np.int64) for frames, _ in spec.utterances]
    processed = [frames[:model.MAX_FRAMES] for frames in sent]
    network   = make_network(rng, spec, processed)

    embeddings = [model.embed(frames, network) for frames in processed]
    vectors    = [None] * model.SPEAKERS
    thresholds = [0] * model.SPEAKERS
    norms      = [0] * model.SPEAKERS
    for speaker in sorted(spec.enrolment):
        plan, target = spec.enrolment[speaker]
        vectors[speaker], thresholds[speaker], norms[speaker] = enrol(rng, plan, embeddings[target], spec.tiles[5])

    min_frames = spec.min_frames or 0
    results    = []
    for frames, (_, speaker) in zip(processed, spec.utterances):
        results.append(model.run_utterance(frames, speaker, network, vectors, thresholds, norms, min_frames))
        result = results[-1]
        print(f"  utterance {len(results) - 1}  speaker {speaker:2d}  frames {result.frames:5d}  dot {result.dot:8d}  "
              f"|e|^2 {result.energy:7d}  theta {result.theta:5d}  short {int(result.short)}  "
              f"{'accept' if result.decision else 'reject'}")

    if len(results) > 1 and len({result.decision for result in results}) != 2:
        raise SystemExit(f"{name}: accept and reject do not both occur")

    # A case that sets MIN_FRAMES has utterances on both sides of it. The
    # short case also masks an accept and has one utterance at the minimum.
    if spec.min_frames:
        if len({result.short for result in results}) != 2:
            raise SystemExit(f"{name}: SHORT is not both set and clear")
        if name == "short" and not any(result.accept and result.short for result in results):
            raise SystemExit(f"{name}: no SHORT utterance would otherwise be accepted")
        if name == "short" and not any(result.frames == min_frames for result in results):
            raise SystemExit(f"{name}: no utterance has exactly MIN_FRAMES frames")

    # Stream contents
    writes   = register_writes(spec, network, vectors, thresholds, norms)
    features = []
    starts   = []
    for frames, (_, speaker) in zip(sent, spec.utterances):
        starts.append(len(features))
        features.extend(feature_beats(frames, speaker))
    weights = tile_beats(network)
    expect  = [beat for result in results for beat in model.result_beats(result)]

    counts = [len(features), len(weights), len(expect), len(writes), len(results)]
    meta   = counts + [result.frames for result in results] + starts
    meta  += [17 * index for index in range(len(results))]
    meta  += [-(-result.frames // model.BLOCK_FRAMES) for result in results]

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README").write_text(f"Generated by model/make_cases.py from seed {spec.seed}.\n")
    write_lines(folder / "meta.hex", meta, 8)
    write_lines(folder / "regs.hex", [(address << 32) | data for address, data in writes], 11)
    write_lines(folder / "features.hex", [(last << 69) | (user << 64) | data for user, last, data in features], 18)
    write_lines(folder / "weights.hex", weights, 17)
    write_lines(folder / "expect.hex", [(last << 64) | data for last, data in expect], 17)

    # Read back through the model
    decoded, errors = model.run_case(folder)
    if [beat for result in decoded for beat in model.result_beats(result)] != expect:
        raise SystemExit(f"{name}: the files do not decode to the expected results")
    overlong = any(frames > model.MAX_FRAMES for frames, _ in spec.utterances)
    if errors != (model.ERROR_FEAT_OVERLONG if overlong else 0):
        raise SystemExit(f"{name}: unexpected feature stream errors 0x{errors:02x}")


def compare(generated, committed):
    failures = []
    for name in sorted(path.name for path in generated.iterdir()):
        folder = committed / name
        if not folder.is_dir():
            failures.append(f"{folder} is missing")
            continue

        names = sorted(path.name for path in folder.iterdir())
        if names != sorted(FILES):
            failures.append(f"{folder} holds {names}, expected {sorted(FILES)}")
        for file_name in FILES:
            if (folder / file_name).is_file() and (folder / file_name).read_bytes() != (generated / name / file_name).read_bytes():
                failures.append(f"{folder / file_name} differs from its generator")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the Moira-SVE test cases")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    options = parser.parse_args()

    unknown = [name for name in options.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    if not options.check:
        for name in options.cases:
            make_case(name, CASES[name], CASE_ROOT / name)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        for name in options.cases:
            make_case(name, CASES[name], Path(scratch) / name)
        failures = compare(Path(scratch), CASE_ROOT)

    for failure in failures:
        print(f"FAIL {failure}")
    print("cases match their generator" if not failures else f"{len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
