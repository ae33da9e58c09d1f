#!/usr/bin/env python3
# ============================================================================
# moira_model.py
# Bit-exact reference model of the Moira-SVE engine
# ============================================================================

import math
import os
import sys
from dataclasses import dataclass
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

INT32_MIN    = -(1 << 31)
INT32_MAX    = (1 << 31) - 1
MAX_FRAMES   = 16383
BLOCK_FRAMES = 24
EMBED_SIZE   = 128
VECTOR_WORDS = 16
SPEAKERS     = 16
LAYER_CODES  = (1, 2, 3, 4, 5, 6)

REG_FEAT_CHANNELS = 0x004
REG_MIN_FRAMES    = 0x005
REG_LAYER_DESC    = 0x010
REG_THRESHOLD     = 0x020
REG_NORM          = 0x030
REG_ENROLL        = 0x400

ERROR_FEAT_DISCARD  = 1 << 2
ERROR_FEAT_FRAMING  = 1 << 3
ERROR_FEAT_OVERLONG = 1 << 4


@dataclass
class Layer:
    context: int
    shift:   int
    weights: np.ndarray
    bias:    np.ndarray
    scale:   np.ndarray


@dataclass
class Result:
    speaker:   int
    frames:    int
    embedding: np.ndarray
    dot:       int
    energy:    int
    theta:     int
    norm:      int
    accept:    bool
    short:     bool = False

    # Bit 63 of the decision beat: a SHORT utterance is always a reject
    @property
    def decision(self):
        return self.accept and not self.short


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def requantize(total, scale, shift):
    value = round_shift(np.asarray(total, dtype=np.int64) * np.asarray(scale, dtype=np.int64), shift)
    return np.clip(value, 0, 127)


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def splice(frames, context):
    count, width = frames.shape
    padded = np.vstack([np.zeros((context - 1, width), dtype=np.int64), frames.astype(np.int64)])
    return np.hstack([padded[offset:offset + count] for offset in range(context)])


def accumulate_in_order(taps, weights, bias):
    totals = np.tile(np.asarray(bias, dtype=np.int64), (taps.shape[0], 1))

    for tap in range(taps.shape[1]):
        totals = np.clip(totals + np.outer(taps[:, tap], weights[:, tap]), INT32_MIN, INT32_MAX)

    return totals


def accumulate(taps, weights, bias):
    taps    = np.asarray(taps, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    bias    = np.asarray(bias, dtype=np.int64)

    # A product of two INT8 values is at most 128 x 127 = 16,256 in magnitude,
    # so 1,024 taps move a running sum at most 16,646,144 (below 2^24) away from
    # its bias. A channel whose bias lies further inside the 32-bit range than
    # its own largest move never saturates, and its total is the plain sum.
    # Only the other channels take the step-by-step path in tap order.
    largest = int(np.abs(taps).max(initial=0))
    reach   = np.abs(weights).sum(axis=1) * largest
    direct  = (bias + reach <= INT32_MAX) & (bias - reach >= INT32_MIN)

    totals = taps @ weights.T + bias
    if not direct.all():
        slow = np.flatnonzero(~direct)
        totals[:, slow] = accumulate_in_order(taps, weights[slow], bias[slow])

    return totals


def layer_totals(frames, layer):
    return accumulate(splice(frames, layer.context), layer.weights, layer.bias)


def layer_forward(frames, layer):
    return requantize(layer_totals(frames, layer), layer.scale, layer.shift)


# ----------------------------------------------------------------------------
# Pooling, projection and scoring
# ----------------------------------------------------------------------------

def pool(outputs):
    # Values are 0 to 127 and N is at most 16,383, so neither the 32-bit sum
    # nor the 48-bit sum of squares can wrap.
    values = np.asarray(outputs, dtype=np.int64)
    count  = values.shape[0]

    total       = values.sum(axis=0)
    squares     = (values * values).sum(axis=0)
    mean        = total // count
    mean_square = squares // count
    variance    = mean_square - mean * mean

    std = np.array([math.isqrt(int(item)) for item in variance], dtype=np.int64)
    return np.clip(mean, 0, 127), np.clip(std, 0, 127)


def pooled_input(outputs):
    mean, std = pool(outputs)
    return np.concatenate([mean, std]).reshape(1, -1)


def project(outputs, layer):
    values    = layer_forward(pooled_input(outputs), layer)[0]
    embedding = np.zeros(EMBED_SIZE, dtype=np.int64)
    embedding[:values.size] = values
    return embedding


def embed(frames, network):
    activations = np.asarray(frames, dtype=np.int64)
    for layer in network[:5]:
        activations = layer_forward(activations, layer)
    return project(activations, network[5])


def score(embedding, vector, theta, norm):
    dot    = int(np.dot(np.asarray(embedding, dtype=np.int64), np.asarray(vector, dtype=np.int64)))
    energy = int(np.dot(np.asarray(embedding, dtype=np.int64), np.asarray(embedding, dtype=np.int64)))
    accept = dot > 0 and (dot * dot) << 16 >= theta * energy * norm
    return dot, energy, accept


def result_beats(result):
    beats = []
    for word in range(VECTOR_WORDS):
        data = 0
        for lane in range(8):
            data |= int(result.embedding[8 * word + lane]) << (8 * lane)
        beats.append((0, data))

    decision  = (result.dot & 0xFFFFFFFF) | (result.energy << 32) | (result.speaker << 56)
    decision |= (int(result.short) << 62) | (int(result.decision) << 63)
    beats.append((1, decision))
    return beats


# min_frames is the MIN_FRAMES value copied at the utterance's first beat
def run_utterance(frames, speaker, network, vectors, thresholds, norms, min_frames=0):
    if vectors[speaker] is None:
        raise ValueError(f"speaker {speaker} has no complete enrolled vector")

    embedding           = embed(frames, network)
    theta               = thresholds[speaker]
    norm                = norms[speaker]
    dot, energy, accept = score(embedding, vectors[speaker], theta, norm)
    short               = len(frames) < min_frames
    return Result(speaker, len(frames), embedding, dot, energy, theta, norm, accept, short)


# ----------------------------------------------------------------------------
# Register writes
# ----------------------------------------------------------------------------

@dataclass
class Config:
    feat_channels: int
    descriptors:   list
    thresholds:    list
    norms:         list
    vectors:       list
    min_frames:    int


def signed_byte(value):
    return value - 256 if value >= 128 else value


def apply_registers(writes):
    feat_channels = 80
    min_frames    = 0
    descriptors   = [(5, 32, 0), (3, 32, 0), (3, 32, 0), (1, 32, 0), (1, 32, 0), (1, 16, 0)]
    thresholds    = [0] * SPEAKERS
    norms         = [0] * SPEAKERS
    words         = [[None] * VECTOR_WORDS for _ in range(SPEAKERS)]
    pending       = None

    for address, data in writes:
        if address == REG_FEAT_CHANNELS:
            feat_channels = data & 0x1FF
        elif address == REG_MIN_FRAMES:
            min_frames = data & 0x3FFF
        elif REG_LAYER_DESC <= address < REG_LAYER_DESC + 6:
            descriptors[address - REG_LAYER_DESC] = (data & 0x7, (data >> 8) & 0x3F, (data >> 16) & 0x1F)
        elif REG_THRESHOLD <= address < REG_THRESHOLD + SPEAKERS:
            thresholds[address - REG_THRESHOLD] = data & 0xFFFF
        elif REG_NORM <= address < REG_NORM + SPEAKERS:
            norms[address - REG_NORM] = data & 0x3FFFFF
        elif REG_ENROLL <= address < REG_ENROLL + 32 * SPEAKERS:
            # One half waits for its partner, and a half of any other word
            # replaces it, because the vector memory has no write mask.
            word = (address - REG_ENROLL) >> 1
            half = address & 1
            if pending is not None and pending[0] == word and pending[1] != half:
                low  = data if half == 0 else pending[2]
                high = data if half == 1 else pending[2]
                words[word >> 4][word & 15] = low | (high << 32)
                pending = None
            else:
                pending = (word, half, data)

    vectors = []
    for speaker in range(SPEAKERS):
        if None in words[speaker]:
            vectors.append(None)
            continue
        values = [signed_byte((word >> (8 * lane)) & 0xFF) for word in words[speaker] for lane in range(8)]
        vectors.append(np.array(values, dtype=np.int64))

    return Config(feat_channels, descriptors, thresholds, norms, vectors, min_frames)


# ----------------------------------------------------------------------------
# Weight tiles
# ----------------------------------------------------------------------------

def layer_shapes(config):
    shapes = []
    width  = config.feat_channels
    for index, (context, tiles, shift) in enumerate(config.descriptors):
        if index == 5:
            context = 1
            width   = 2 * width
        shapes.append((context, tiles, shift, context * width))
        width = 8 * tiles
    return shapes


def decode_tiles(beats, config):
    network  = []
    position = 0

    for code, (context, tiles, shift, taps) in zip(LAYER_CODES, layer_shapes(config)):
        weights = np.zeros((8 * tiles, taps), dtype=np.int64)
        bias    = np.zeros(8 * tiles, dtype=np.int64)
        scale   = np.zeros(8 * tiles, dtype=np.int64)

        for tile in range(tiles):
            length = 7 + taps
            chunk  = beats[position:position + length]
            header = code | (tile << 8) | (taps << 16)
            lasts  = [last for last, _ in chunk]
            if len(chunk) != length or chunk[0][1] != header or lasts != [0] * (length - 1) + [1]:
                raise ValueError(f"weight beat {position}: tile {tile} of layer code {code} malformed")

            rows = slice(8 * tile, 8 * tile + 8)
            bias[rows]  = [((chunk[1 + c // 2][1] >> (32 * (c % 2))) & 0xFFFFFFFF) for c in range(8)]
            scale[rows] = [(chunk[5 + c // 4][1] >> (16 * (c % 4))) & 0xFFFF for c in range(8)]
            for tap in range(taps):
                data = chunk[7 + tap][1]
                weights[rows, tap] = [signed_byte((data >> (8 * c)) & 0xFF) for c in range(8)]
            position += length

        bias = np.where(bias >= 1 << 31, bias - (1 << 32), bias)
        network.append(Layer(context, shift, weights, bias, scale))

    if position != len(beats):
        raise ValueError(f"{len(beats) - position} weight beats left after the P tiles")
    return network


# ----------------------------------------------------------------------------
# Feature stream
# ----------------------------------------------------------------------------

def split_utterances(beats, feat_channels):
    utterances = []
    errors     = 0
    current    = None
    discarding = False

    for user, last, data in beats:
        if discarding:
            discarding = not last
            continue

        if current is None:
            if not user & 0x10:
                errors |= ERROR_FEAT_DISCARD
                continue
            current = {"speaker": user & 0xF, "bytes": []}
        elif user & 0x10:
            errors |= ERROR_FEAT_FRAMING

        current["bytes"].extend((data >> (8 * lane)) & 0xFF for lane in range(8))
        frame_done = len(current["bytes"]) % feat_channels == 0
        frames     = len(current["bytes"]) // feat_channels

        if last and not frame_done:
            errors |= ERROR_FEAT_FRAMING

        if frame_done and (last or frames == MAX_FRAMES):
            if not last:
                errors    |= ERROR_FEAT_OVERLONG
                discarding = True
            values = np.array([signed_byte(item) for item in current["bytes"]], dtype=np.int64)
            utterances.append((current["speaker"], values.reshape(frames, feat_channels)))
            current = None

    return utterances, errors


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def run_case(folder):
    folder   = Path(folder)
    writes   = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "regs.hex")]
    config   = apply_registers(writes)
    tiles    = [((word >> 64) & 1, word & ((1 << 64) - 1)) for word in read_hex(folder / "weights.hex")]
    network  = decode_tiles(tiles, config)
    features = [((word >> 64) & 0x1F, (word >> 69) & 1, word & ((1 << 64) - 1)) for word in read_hex(folder / "features.hex")]

    utterances, errors = split_utterances(features, config.feat_channels)

    results = []
    for speaker, frames in utterances:
        results.append(run_utterance(frames, speaker, network, config.vectors, config.thresholds, config.norms,
                                     config.min_frames))
    return results, errors


def main(arguments):
    if len(arguments) != 1:
        print("usage: moira_model.py CASE_FOLDER", file=sys.stderr)
        return 2

    folder          = Path(arguments[0])
    results, errors = run_case(folder)

    print(f"{'Utterance':>9}  {'Speaker':>7}  {'Frames':>6}  {'Dot':>9}  {'|e|^2':>8}  {'Theta':>6}  {'NORM':>8}  "
          f"{'SHORT':>5}  Decision")
    for index, result in enumerate(results):
        decision = "accept" if result.decision else "reject"
        print(f"{index:>9}  {result.speaker:>7}  {result.frames:>6}  {result.dot:>9}  {result.energy:>8}  "
              f"{result.theta:>6}  {result.norm:>8}  {int(result.short):>5}  {decision}")
    print(f"ERROR bits 0x{errors:02x}")

    expect_path = folder / "expect.hex"
    if expect_path.exists():
        produced = [(last << 64) | data for result in results for last, data in result_beats(result)]
        if produced != read_hex(expect_path):
            print("expect.hex differs from the model", file=sys.stderr)
            return 1
        print("expect.hex matches")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
