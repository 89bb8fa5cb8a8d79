import filecmp
import os
import random
import sys

import pytest

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")
sys.path.insert(0, MODEL)

import gen_cases  # noqa: E402
import ssn_model as model  # noqa: E402
import workload  # noqa: E402

HALF = 1 << 27
TOP = ((1 << 23) - 1) << 28
BOTTOM = -(1 << 23) << 28


def sample_words():
    rng = random.Random(3)
    return [0, model.MASK32, 1, 1 << 31, 0x55555555, 0xAAAAAAAA] + [rng.getrandbits(32) for _ in range(58)]


# check bits

def test_secded_corrects_every_single_error():
    for data in sample_words():
        word = model.secded_encode(data)
        assert model.secded_decode(word) == (data, model.OUTCOME_NONE)
        for bit in range(39):
            assert model.secded_decode(word ^ 1 << bit) == (data, model.OUTCOME_SEC), (hex(data), bit)


def test_secded_flags_every_double_error():
    for data in sample_words()[:12]:
        word = model.secded_encode(data)
        for first in range(39):
            for second in range(first + 1, 39):
                corrupted = word ^ 1 << first ^ 1 << second
                assert model.secded_decode(corrupted) == (corrupted & model.MASK32, model.OUTCOME_DED)


def test_secded_bit_layout():
    # d0 sits at position 3 (c0, c1), d31 at position 38 (c1, c2, c5)
    assert model.secded_encode(1) == 1 | 0b000011 << 32 | 1 << 38
    assert model.secded_encode(1 << 31) == 1 << 31 | 0b100110 << 32
    assert model.secded_encode(0) == 0
    # three flipped data bits at positions 33, 6 and 9 give syndrome 46 with odd parity
    word = model.secded_encode(0x12345678)
    for position in (33, 6, 9):
        word ^= 1 << model.POSITION_TO_DATA[position]
    assert model.secded_decode(word) == (word & model.MASK32, model.OUTCOME_DED)


def small_tile(words, lanes=2, start_steps=2):
    tile = model.Tile()
    for c in range(model.CONVERTERS):
        tile.coefficient_beat(model.lookup_beat(c, 0, 1, 0, 0, 0))
        for entry in range(1, 12):
            tile.coefficient_beat(model.lookup_beat(c, entry, 0, 0, 0, 0))
    tile.coefficient_beat(model.descriptor_beat(0, model.Descriptor(48, lanes, 0, 1, 0, 8, 1, last=True)))
    tile.coefficient_beat(model.operand_beat(0, model.operand_entry(0, False)))
    for store in (0, 1):
        tile.coefficient_beat(model.vector_beat(store, 0, model.ONE_PORT))
    for lane, word in enumerate(words):
        tile.coefficient_beat(model.raw_beat(lane, 0, word))
    tile.write_register(model.REG_RESULT_MAP, 48)
    tile.write_register(model.REG_RESULT_MAP + 1, 49)
    tile.write_register(model.REG_CONTROL, 1 | start_steps << 1)
    return tile


def test_tile_counts_every_lane_read():
    good = model.secded_encode(model.ONE_COEFFICIENT)
    single = good ^ 1 << 3
    double = good ^ 1 << 3 ^ 1 << 20
    tile = small_tile([single, double])
    for _ in range(2):
        tile.gate_sample(0)
        results = tile.step()
    assert (tile.sec_count, tile.ded_count) == (2, 2)
    assert tile.status & model.STATUS_DED
    assert results[0] == model.ONE_PORT
    assert results[1] == (model.ONE_COEFFICIENT ^ 1 << 3 ^ 1 << 20) >> 8


def test_descriptor_table_holds_32_rows():
    tile = small_tile([model.secded_encode(model.ONE_COEFFICIENT)] * 2)
    tile.write_register(model.REG_CONTROL, 0)
    assert tile.coefficient_beat(model.descriptor_beat(32, model.Descriptor(49, 1, 0, 1, 0, 8, 1, last=True))) is False
    assert tile.status & model.STATUS_BAD_BEAT
    assert tile.coefficient_beat(model.descriptor_beat(63, 0)) is False
    for address in (0x140, 0x141, 0x17F):
        with pytest.raises(KeyError):
            tile.ring_read(address)

    # without a last bit the program ends at index 31
    for index in range(32):
        tile.coefficient_beat(model.descriptor_beat(index, model.Descriptor(index, 1, 0, 1, 0, 8, 1)))
    assert tile.ring_read(0x13E) == 31 | 1 << 7 | 1 << 18
    tile.write_register(model.REG_CONTROL, 1 | 2 << 1)
    tile.gate_sample(0)
    tile.step()
    assert len(tile.last_trace.groups) == 32


# conversions

def test_operand_rounds_half_up():
    assert model.operand_value(HALF - 1) == 0
    assert model.operand_value(HALF) == 1
    assert model.operand_value(-HALF) == 0
    assert model.operand_value(-HALF - 1) == -1
    assert model.operand_value(3 * HALF) == 2
    assert model.operand_value(-3 * HALF) == -1


def test_operand_saturates_at_both_ends():
    assert model.operand_value(TOP + HALF - 1) == (1 << 23) - 1
    assert not model.operand_saturated(TOP + HALF - 1)
    assert model.operand_value(TOP + HALF) == (1 << 23) - 1
    assert model.operand_saturated(TOP + HALF)
    assert model.operand_value(BOTTOM - HALF) == -(1 << 23)
    assert not model.operand_saturated(BOTTOM - HALF)
    assert model.operand_value(BOTTOM - HALF - 1) == -(1 << 23)
    assert model.operand_saturated(BOTTOM - HALF - 1)
    assert model.operand_value((1 << 63) - 1) == (1 << 23) - 1
    assert model.operand_value(-(1 << 63)) == -(1 << 23)


def test_port_value_and_source_conversion():
    assert model.port_value((1 << 63) - 1) == (1 << 31) - 1
    assert model.port_value(-(1 << 63)) == -(1 << 31)
    assert model.port_value((((1 << 31) - 1) << 28) + HALF - 1) == (1 << 31) - 1
    assert model.port_value((-(1 << 31) << 28) - HALF - 1) == -(1 << 31)
    assert model.port_value(-HALF) == 0
    for port in (0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x00555555):
        assert model.stored_value(port) == model.signed(port, 32) << 28
        assert model.port_value(model.stored_value(port)) == model.signed(port, 32)


def test_residual_edges():
    assert model.residual((5 << 28) + HALF) == -HALF
    assert model.residual((5 << 28) + HALF - 1) == HALF - 1
    assert model.residual(TOP + HALF - 1) == HALF - 1
    assert model.residual(TOP + HALF) == 0
    assert model.residual(BOTTOM - HALF) == -HALF
    assert model.residual(BOTTOM - HALF - 1) == 0
    rng = random.Random(5)
    for _ in range(1000):
        value = rng.randrange(BOTTOM - HALF, TOP + HALF)
        assert (model.operand_value(value) << 28) + model.residual(value) == value


def test_accumulator_saturates():
    assert model.accumulate((1 << 63) - 1, 1) == (1 << 63) - 1
    assert model.accumulate(-(1 << 63), -1) == -(1 << 63)
    assert model.accumulate(5, -7) == -2


# full configuration

def test_bank_capacity_at_six_lanes():
    plant = workload.Plant()
    image = plant.bank_image(regions=(0, 1))
    usage = workload.check_bank_capacity(plant)
    assert max(usage) == 1824 <= workload.BANK_LIMIT
    rows = workload.CONVERTERS * workload.SWITCH_STATES
    nodal = 2 * workload.NODAL_SIZE
    assert [len(words) for words in image] == [rows * workload.STATE_STRIDE + nodal] * 3 + \
        [rows * workload.STATE_WORDS + nodal] * 3
    print(f"five lanes: {workload.bank_words_needed(5, regions=1)} words with one nodal region, "
          f"{workload.bank_words_needed(5)} with both")


def test_workload_is_stable_and_in_range():
    plant = workload.Plant()
    assert workload.spectral_radius(plant, samples=50) < 1.0
    largest = workload.float_run(plant, 3000)
    assert max(largest) < workload.OPERAND_LIMIT
    program, operand_list = workload.full_program()
    assert workload.issue_cycles(program) == 232
    assert workload.scoreboard_waits(program, operand_list) == 0


def test_cases_are_reproducible(tmp_path):
    gen_cases.main(str(tmp_path))
    committed = gen_cases.CASES
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(os.listdir(committed))
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(committed, name)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name), files,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def read_words(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def source_stream(name, meta, beats):
    """Beats with src_last as the case defines it."""
    lengths = {}
    if name == "malformed":
        lengths = {meta[13]: 3, meta[14]: 8}
    stream = []
    line = 0
    while line < len(beats):
        length = lengths.get(line, 4)
        stream += [(beat, i == length - 1) for i, beat in enumerate(beats[line:line + length])]
        line += length
    return stream


@pytest.mark.parametrize("name", sorted(os.listdir(gen_cases.CASES)))
def test_case_files_replay(name):
    """Drive a fresh model from the case files alone, as the testbench does."""
    folder = os.path.join(gen_cases.CASES, name)
    meta = read_words(folder, "meta.hex")
    load = read_words(folder, "load.hex")
    registers = read_words(folder, "regs.hex")
    gates = read_words(folder, "gates.hex")
    sources = read_words(folder, "sources.hex")
    expected = read_words(folder, "results.hex")
    assert len(meta) == 16
    assert [len(load), len(registers), len(gates), len(expected)] == [meta[0], meta[1], meta[2], 4 * meta[2]]
    assert len(sources) == (meta[12] if name == "malformed" else 4 * meta[4])

    tile = gen_cases.RecordingTile(workload.LANES)
    for beat in load:
        tile.coefficient_beat(beat)
    for word in registers:
        assert tile.write_register(word >> 32, word & model.MASK32)
    start_steps = meta[3]
    tile.write_register(model.REG_CONTROL, 1 | start_steps << 1)
    stream = source_stream(name, meta, sources)
    sent = 0
    results = []
    for k, gate in enumerate(gates):
        if name == "reconfig" and k == meta[12]:
            for beat in read_words(folder, "reload.hex"):
                tile.coefficient_beat(beat)
            tile.write_register(model.REG_SWAP, 1)
        if name == "diode" and k == meta[15]:
            tile.gate_sample(meta[13] | meta[14] << 32)
        if name == "residual" and k == meta[12]:
            tile.write_register(model.REG_CONTROL, start_steps << 1)
            if meta[15]:
                tile.write_register(model.REG_SWAP, 1)
            tile.write_register(model.REG_CONTROL, 1 | start_steps << 1)
        tile.gate_sample(gate)
        if name == "loopback":
            if k >= start_steps:
                tile.source_message(results[k - start_steps])
        else:
            while k >= start_steps and len(tile.messages) <= k - start_steps:
                tile.source_beat(*stream[sent])
                sent += 1
        results.append(tile.step())
    beats = [beat for values in results for beat in model.message_beats(values)]
    assert beats == expected
    if name == "loopback":
        assert sources == beats[:len(sources)]
    registers = (model.REG_OVERRUN_COUNT, model.REG_MALFORMED_COUNT, model.REG_SEC_COUNT, model.REG_DED_COUNT,
                 model.REG_LOOKUP_MISS_COUNT, model.REG_SWITCH_STATE, model.REG_DIODE_FLAGS)
    assert [len(tile.messages)] + [tile.read_register(address) for address in registers] == meta[4:12]
    if name in ("residual", "fullscale", "descriptor_limit"):
        reads = read_words(folder, "reads.hex")
        assert len(reads) == meta[14]
        assert [word & model.MASK32 for word in reads] == [tile.ring_read(word >> 32) for word in reads]
    unread = [hex(beat) for beat in load
              if beat >> 60 == model.TYPE_COEFFICIENT and gen_cases.bank_word(beat) not in tile.bank_reads]
    assert not unread, f"{len(unread)} coefficient beats that no step reads, first {unread[0]}"


# DC link of the review's fourth finding

DCLINK_STEPS = 10000
ERROR_BOUND = 2.0


def dclink_state(current, residuals, steps=DCLINK_STEPS):
    configuration = workload.dclink_configuration()
    tile = model.Tile(workload.LANES, residuals)
    for beat in configuration.beats:
        tile.coefficient_beat(beat)
    for address, value in configuration.registers:
        tile.write_register(address, value)
    tile.write_register(model.REG_CONTROL, 1)
    message = workload.dclink_sources([current])[0]
    for _ in range(steps):
        tile.gate_sample(0)
        tile.source_message(message)
        tile.step()
    return tile.stores[steps % 2][workload.ENTRY_STATE] / float(1 << 48)


def dclink_reference(current, steps=DCLINK_STEPS):
    bases = workload.dclink_parameters()
    voltage = 0.0
    for _ in range(steps):
        voltage += bases["step"] * current / bases["capacitance"]
    return voltage / bases["voltage_base"]


@pytest.mark.parametrize("current", [1.0, 3.0])
def test_dclink_tracks_reference_only_with_residuals(current):
    """Link voltage after 10,000 steps, in operand steps (2^-20 per unit).

    With residuals the state keeps the stored 64-bit precision and stays
    within ERROR_BOUND operand steps of the double-precision reference.
    Without them every step rounds the state to an operand: at 1 A the
    increment (0.40 of a step) is lost and the link never charges, and at
    3 A it charges one step a step instead of 1.20.
    """
    step = float(1 << 20)
    reference = dclink_reference(current) * step
    kept = dclink_state(current, True) * step
    lost = dclink_state(current, False) * step
    print(f"{current} A: reference {reference:.3f}, with residuals {kept:.3f}, without {lost:.3f} operand steps")
    assert abs(kept - reference) < ERROR_BOUND
    assert reference - lost > 0.1 * reference
