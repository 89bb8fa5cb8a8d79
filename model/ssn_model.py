"""Bit-exact value model of the ssn_tile solver.

The model reproduces, value for value, what the tile interface manual
specifies at the ports and registers: number conversions, check bits, typed
coefficient-port beats, the two vector stores, the topology lookup with its
diode flags, the step program with per-lane saturating rows and state
residuals, the result slots, source framing and the counters.  It has no
cycle timing.  Calls take effect in the order in which they are made, and
``Tile.step`` runs one whole step, so a caller that needs a beat, a swap or
a gate sample to land before a given step makes the call before that step.

Programs whose outcome would depend on pipeline timing are refused with
``ProgramError`` instead of being given an invented answer:

* a group that reads from the next store an entry that the group itself
  writes (the scoreboard never releases it),
* a read from the next store of an entry that two earlier groups of the same
  step have written (the scoreboard bit of the second writer can be cleared
  by the write-back of the first),
* two state-update groups of one converter in a step (the second can start
  before the first has kept its residuals),
* a read from the current store of a source entry while a source message
  for the next step is due, and any read of a bank word, store entry or
  table row that was never written since the model was built.
"""

import math

MASK32 = (1 << 32) - 1
MASK39 = (1 << 39) - 1
MASK42 = (1 << 42) - 1
MASK64 = (1 << 64) - 1

COEFFICIENT_FRACTION = 28
OPERAND_FRACTION = 20
PORT_FRACTION = 20
STORE_FRACTION = 48
SHIFT = STORE_FRACTION - OPERAND_FRACTION
HALF = 1 << (SHIFT - 1)
ONE_COEFFICIENT = 1 << COEFFICIENT_FRACTION
ONE_PORT = 1 << PORT_FRACTION

BANK_WORDS = 2048
STORE_ENTRIES = 128
DESCRIPTORS = 32
OPERAND_ENTRIES = 256
CONVERTERS = 8
LOOKUP_ENTRIES = 12
DIODE_FLAGS = 16
RESULT_SLOTS = 16
SOURCE_ENTRY = 96
COUNTER_LIMIT = 0xFFFF

TYPE_COEFFICIENT = 1
TYPE_RAW = 2
TYPE_VECTOR = 3
TYPE_LOOKUP = 4
TYPE_DESCRIPTOR = 5
TYPE_OPERAND = 6
TYPE_FLAG = 7

PHASE_INJECTION = 0
PHASE_NODAL = 1
PHASE_STATE = 2

REG_ID = 0x000
REG_CONTROL = 0x001
REG_SWAP = 0x002
REG_STATUS = 0x003
REG_STEP_COUNT = 0x004
REG_OVERRUN_COUNT = 0x005
REG_MALFORMED_COUNT = 0x006
REG_SEC_COUNT = 0x007
REG_DED_COUNT = 0x008
REG_LOOKUP_MISS_COUNT = 0x009
REG_STATE_STRIDE = 0x00A
REG_NODAL_BASE = 0x00B
REG_NODAL_SIZE = 0x00C
REG_SWITCH_STATE = 0x00D
REG_DIODE_FLAGS = 0x00E
REG_RESULT_MAP = 0x010

STATUS_RUNNING = 1 << 0
STATUS_STOPPED = 1 << 1
STATUS_RESET_SEEN = 1 << 8
STATUS_DED = 1 << 9
STATUS_LOOKUP_MISS = 1 << 10
STATUS_BAD_BEAT = 1 << 11
STATUS_STICKY = STATUS_RESET_SEEN | STATUS_DED | STATUS_LOOKUP_MISS | STATUS_BAD_BEAT


class ProgramError(Exception):
    """A configuration or program whose result the tile does not define."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def rounded_quotient(stored):
    """floor((v + 2^27) / 2^28) of a stored 64-bit value, without overflow."""
    return (stored + HALF) >> SHIFT


def operand_saturated(stored):
    quotient = rounded_quotient(stored)
    return quotient < -(1 << 23) or quotient > (1 << 23) - 1


def operand_value(stored):
    return saturate(rounded_quotient(stored), 24)


def port_value(stored):
    return saturate(rounded_quotient(stored), 32)


def stored_value(port):
    """Stored form of a source value or vector-entry beat (sign extended)."""
    return signed(port, 32) << SHIFT


def residual(stored):
    if operand_saturated(stored):
        return 0
    return stored - (rounded_quotient(stored) << SHIFT)


def accumulate(accumulator, product):
    return saturate(accumulator + product, 64)


def to_fixed(value, fraction):
    """Nearest fixed-point integer of a float, ties rounded up."""
    return math.floor(value * (1 << fraction) + 0.5)


# check bits

DATA_POSITIONS = [position for position in range(1, 39) if position & (position - 1)]
POSITION_TO_DATA = {position: bit for bit, position in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> i & 1)
               for i in range(6)]

OUTCOME_NONE = "none"
OUTCOME_SEC = "sec"
OUTCOME_DED = "ded"


def check_bits(data):
    bits = 0
    for i, mask in enumerate(CHECK_MASKS):
        bits |= (bin(data & mask).count("1") & 1) << i
    return bits


def secded_encode(data):
    data &= MASK32
    word = data | check_bits(data) << 32
    return word | (bin(word).count("1") & 1) << 38


def secded_decode(word):
    """Return (data, outcome) of a 39-bit bank word as a read gives them."""
    word &= MASK39
    data = word & MASK32
    syndrome = check_bits(data) ^ (word >> 32 & 0x3F)
    parity = bin(word).count("1") & 1
    if parity == 0:
        if syndrome == 0:
            return data, OUTCOME_NONE
        return data, OUTCOME_DED
    if syndrome > 38:
        return data, OUTCOME_DED
    if syndrome in POSITION_TO_DATA:
        data ^= 1 << POSITION_TO_DATA[syndrome]
    return data, OUTCOME_SEC


# descriptors and beats

class Descriptor:
    """One row group of the step program, with the field layout of the manual."""

    __slots__ = ("dest", "lanes", "op_start", "op_count", "coef_base", "conv", "phase", "last")

    def __init__(self, dest, lanes, op_start, op_count, coef_base, conv, phase, last=False):
        self.dest = dest
        self.lanes = lanes
        self.op_start = op_start
        self.op_count = op_count
        self.coef_base = coef_base
        self.conv = conv
        self.phase = phase
        self.last = bool(last)

    def pack(self):
        fields = ((self.dest, 0, 7), (self.lanes, 7, 3), (self.op_start, 10, 8),
                  (self.op_count, 18, 6), (self.coef_base, 24, 11), (self.conv, 35, 4),
                  (self.phase, 39, 2), (int(self.last), 41, 1))
        word = 0
        for value, low, width in fields:
            if not 0 <= value < 1 << width:
                raise ValueError(f"descriptor field {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(word & 0x7F, word >> 7 & 0x7, word >> 10 & 0xFF, word >> 18 & 0x3F,
                   word >> 24 & 0x7FF, word >> 35 & 0xF, word >> 39 & 0x3, word >> 41 & 1)

    def __repr__(self):
        return (f"Descriptor(dest={self.dest}, lanes={self.lanes}, op_start={self.op_start}, "
                f"op_count={self.op_count}, coef_base={self.coef_base}, conv={self.conv}, "
                f"phase={self.phase}, last={self.last})")


def coefficient_beat(lane, address, value):
    return TYPE_COEFFICIENT << 60 | lane << 56 | address << 40 | (value & MASK32)


def raw_beat(lane, address, word):
    return TYPE_RAW << 60 | lane << 56 | address << 40 | (word & MASK39)


def vector_beat(store, entry, value):
    return TYPE_VECTOR << 60 | store << 56 | entry << 40 | (value & MASK32)


def lookup_beat(converter, entry, valid, state, mask, key):
    return (TYPE_LOOKUP << 60 | converter << 56 | entry << 40 | int(valid) << 24
            | state << 20 | mask << 10 | key)


def descriptor_beat(index, descriptor):
    # the 42-bit descriptor does not fit below an index at bit 40, so the index sits at [47:42]
    if isinstance(descriptor, Descriptor):
        descriptor = descriptor.pack()
    return TYPE_DESCRIPTOR << 60 | index << 42 | (descriptor & MASK42)


def operand_beat(index, entry):
    return TYPE_OPERAND << 60 | index << 40 | entry


def flag_beat(flag, valid, polarity, entry, threshold):
    return (TYPE_FLAG << 60 | flag << 48 | int(valid) << 41 | int(polarity) << 40
            | entry << 32 | (threshold & MASK32))


def operand_entry(entry, next_store):
    return int(next_store) << 7 | entry


def message_beats(values):
    """Four 128-bit source or result beats carrying 16 port values."""
    beats = []
    for beat in range(4):
        word = 0
        for i in range(4):
            word |= (values[4 * beat + i] & MASK32) << (32 * i)
        beats.append(word)
    return beats


def beat_values(beat):
    return [signed(beat >> (32 * i), 32) for i in range(4)]


class Tile:
    """Value model of one tile.

    ``lanes`` is the LANES parameter.  ``residuals=False`` starts every
    state-update row from 0 as a tile without state residuals would; it
    exists to show what the residuals buy and is not a mode of the tile.
    """

    descriptor_count = DESCRIPTORS

    def __init__(self, lanes=6, residuals=True):
        if not 1 <= lanes <= 7:
            raise ValueError("LANES must be 1 to 7")
        self.lanes = lanes
        self.use_residuals = residuals
        self.banks = [[None] * BANK_WORDS for _ in range(lanes)]
        self.decoded = [[None] * BANK_WORDS for _ in range(lanes)]
        self.stores = [[None] * STORE_ENTRIES for _ in range(2)]
        self.lookup = [[None] * LOOKUP_ENTRIES for _ in range(CONVERTERS)]
        self.descriptors = [None] * self.descriptor_count
        self.operands = [None] * OPERAND_ENTRIES
        self.flag_table = [None] * DIODE_FLAGS
        self.reset()

    # core reset

    def reset(self):
        self.enable = 0
        self.start_steps = 0
        self.swap_pending = False
        self.active_region = 0
        self.status = STATUS_RESET_SEEN
        self.step_count = 0
        self.overrun_count = 0
        self.malformed_count = 0
        self.sec_count = 0
        self.ded_count = 0
        self.lookup_miss_count = 0
        self.state_stride = 0
        self.nodal_base = 0
        self.nodal_size = 0
        self.result_map = [0] * RESULT_SLOTS
        self.switch_state = [0] * CONVERTERS
        self.flags = [0] * DIODE_FLAGS
        self.residuals = [[0] * CONVERTERS for _ in range(self.lanes)]
        self.pending_gate = None
        self.partial_message = []
        self.messages = []
        self.steps_run = 0
        self.trace = None
        self.last_trace = None

    # registers

    def write_register(self, address, value):
        """Ring write of a register; returns False for a bad address."""
        value &= MASK32
        if address == REG_CONTROL:
            enable = value & 1
            if enable and not self.enable:
                self.residuals = [[0] * CONVERTERS for _ in range(self.lanes)]
            self.enable = enable
            self.start_steps = min(value >> 1 & 3, 2)
        elif address == REG_SWAP:
            if value & 1:
                self.swap_pending = True
        elif address == REG_STATUS:
            self.status &= ~(value & STATUS_STICKY)
        elif address == REG_OVERRUN_COUNT:
            self.overrun_count = 0
        elif address == REG_MALFORMED_COUNT:
            self.malformed_count = 0
        elif address == REG_SEC_COUNT:
            self.sec_count = 0
        elif address == REG_DED_COUNT:
            self.ded_count = 0
        elif address == REG_LOOKUP_MISS_COUNT:
            self.lookup_miss_count = 0
        elif address == REG_STATE_STRIDE:
            self.state_stride = value & 0x7FF
        elif address == REG_NODAL_BASE:
            self.nodal_base = value & 0x7FF
        elif address == REG_NODAL_SIZE:
            self.nodal_size = value & 0x7FF
        elif REG_RESULT_MAP <= address < REG_RESULT_MAP + RESULT_SLOTS:
            self.result_map[address - REG_RESULT_MAP] = value & 0x7F
        elif address in (REG_ID, REG_STEP_COUNT, REG_SWITCH_STATE, REG_DIODE_FLAGS):
            pass
        else:
            return False
        return True

    def read_register(self, address):
        if address == REG_ID:
            return 0x53534E << 8 | self.lanes
        if address == REG_CONTROL:
            return self.enable | self.start_steps << 1
        if address == REG_SWAP:
            return int(self.swap_pending) | self.active_region << 1
        if address == REG_STATUS:
            return self.status | (0 if self.enable else STATUS_STOPPED)
        counters = {REG_STEP_COUNT: self.step_count, REG_OVERRUN_COUNT: self.overrun_count,
                    REG_MALFORMED_COUNT: self.malformed_count, REG_SEC_COUNT: self.sec_count,
                    REG_DED_COUNT: self.ded_count, REG_LOOKUP_MISS_COUNT: self.lookup_miss_count,
                    REG_STATE_STRIDE: self.state_stride, REG_NODAL_BASE: self.nodal_base,
                    REG_NODAL_SIZE: self.nodal_size}
        if address in counters:
            return counters[address]
        if address == REG_SWITCH_STATE:
            return sum(state << (4 * c) for c, state in enumerate(self.switch_state))
        if address == REG_DIODE_FLAGS:
            return sum(flag << f for f, flag in enumerate(self.flags))
        if REG_RESULT_MAP <= address < REG_RESULT_MAP + RESULT_SLOTS:
            return self.result_map[address - REG_RESULT_MAP]
        raise KeyError(f"bad address 0x{address:04x}")

    def ring_read(self, address):
        """Ring read of a register or table, as the address map gives it."""
        if address < 0x100:
            return self.read_register(address)
        if 0x100 <= address < 0x100 + 2 * self.descriptor_count:
            word = self._written(self.descriptors[(address - 0x100) >> 1], "descriptor")
            return word & MASK32 if address & 1 == 0 else word >> 32
        if 0x200 <= address < 0x300:
            return self._written(self.operands[address - 0x200], "operand-list entry")
        if 0x300 <= address < 0x380 and (address & 0xF) < LOOKUP_ENTRIES:
            valid, state, mask, key = self._written(
                self.lookup[(address - 0x300) >> 4][address & 0xF], "lookup entry")
            return valid << 24 | state << 20 | mask << 10 | key
        if 0x400 <= address < 0x420:
            valid, polarity, entry, threshold = self._written(
                self.flag_table[(address - 0x400) >> 1], "diode-flag entry")
            if address & 1 == 0:
                return threshold & MASK32
            return valid << 9 | polarity << 8 | entry
        if 0x800 <= address < 0xA00:
            store = (address - 0x800) >> 8
            value = self._written(self.stores[store][(address & 0xFF) >> 1], "store entry") & MASK64
            return value & MASK32 if address & 1 == 0 else value >> 32
        if 0x4000 <= address < 0x4000 + BANK_WORDS * self.lanes:
            lane, bank_address = divmod(address - 0x4000, BANK_WORDS)
            return self._read_bank(lane, bank_address) & MASK32
        raise KeyError(f"bad address 0x{address:04x}")

    @staticmethod
    def _written(value, what):
        if value is None:
            raise ProgramError(f"{what} read before it was written")
        return value

    # coefficient port

    def _inactive_region_address(self, address):
        base = self.nodal_base + (1 - self.active_region) * self.nodal_size
        return base <= address < base + self.nodal_size

    def coefficient_beat(self, beat):
        """Apply one coefficient-port beat.  Returns False for a discarded beat."""
        kind = beat >> 60 & 0xF
        if self.enable:
            address = beat >> 40 & 0x7FF
            if kind not in (TYPE_COEFFICIENT, TYPE_RAW) or not self._inactive_region_address(address):
                raise ProgramError("beat would wait until the solver stops")
        if kind in (TYPE_COEFFICIENT, TYPE_RAW):
            lane = beat >> 56 & 0x7
            if lane >= self.lanes:
                return self._bad_beat()
            address = beat >> 40 & 0x7FF
            word = secded_encode(beat) if kind == TYPE_COEFFICIENT else beat & MASK39
            self.banks[lane][address] = word
            self.decoded[lane][address] = None
        elif kind == TYPE_VECTOR:
            store = beat >> 56 & 1
            entry = beat >> 40 & 0x7F
            value = signed(beat, 32)
            self.stores[store][entry] = stored_value(value)
            self._observe_write(entry, value)
        elif kind == TYPE_LOOKUP:
            entry = beat >> 40 & 0xF
            if entry >= LOOKUP_ENTRIES:
                return self._bad_beat()
            self.lookup[beat >> 56 & 0x7][entry] = (beat >> 24 & 1, beat >> 20 & 0xF,
                                                     beat >> 10 & 0x3FF, beat & 0x3FF)
        elif kind == TYPE_DESCRIPTOR:
            index = beat >> 42 & 0x3F
            if index >= self.descriptor_count:
                return self._bad_beat()
            self.descriptors[index] = beat & MASK42
        elif kind == TYPE_OPERAND:
            self.operands[beat >> 40 & 0xFF] = beat & 0xFF
        elif kind == TYPE_FLAG:
            flag = beat >> 48 & 0xF
            valid = beat >> 41 & 1
            self.flag_table[flag] = (valid, beat >> 40 & 1, beat >> 32 & 0x7F, signed(beat, 32))
            if not valid:
                self.flags[flag] = 0
        else:
            return self._bad_beat()
        return True

    def _bad_beat(self):
        self.status |= STATUS_BAD_BEAT
        return False

    def _observe_write(self, entry, port):
        for flag, settings in enumerate(self.flag_table):
            if settings is None:
                continue
            valid, polarity, flag_entry, threshold = settings
            if valid and flag_entry == entry:
                value = int(port >= threshold) ^ polarity
                if self.flags[flag] != value and self.trace is not None:
                    self.trace.flag_changes.append((self.trace.group, flag, value))
                self.flags[flag] = value

    def _read_bank(self, lane, address):
        decoded = self.decoded[lane][address]
        if decoded is None:
            word = self.banks[lane][address]
            if word is None:
                raise ProgramError(f"lane {lane} bank word {address} read before it was written")
            data, outcome = secded_decode(word)
            decoded = self.decoded[lane][address] = (signed(data, 32), outcome)
        if decoded[1] == OUTCOME_SEC:
            self.sec_count = min(self.sec_count + 1, COUNTER_LIMIT)
        elif decoded[1] == OUTCOME_DED:
            self.ded_count = min(self.ded_count + 1, COUNTER_LIMIT)
            self.status |= STATUS_DED
        return decoded[0]

    # gate and source ports

    def gate_sample(self, sample):
        if self.pending_gate is not None:
            self.overrun_count = min(self.overrun_count + 1, COUNTER_LIMIT)
        self.pending_gate = sample & MASK64

    def source_beat(self, data, last):
        """One source beat.  Returns the 16 values when it completes a good message."""
        self.partial_message.append(data)
        if not last:
            return None
        beats, self.partial_message = self.partial_message, []
        if len(beats) != 4:
            self.malformed_count = min(self.malformed_count + 1, COUNTER_LIMIT)
            return None
        values = [value for beat in beats for value in beat_values(beat)]
        self.messages.append(values)
        return values

    def source_message(self, values):
        for beat, data in enumerate(message_beats(values)):
            self.source_beat(data, beat == 3)

    # step

    def lookup_states(self, sample):
        states = []
        miss = False
        for converter in range(CONVERTERS):
            key = (sample >> (8 * converter) & 0xFF | self.flags[2 * converter] << 8
                   | self.flags[2 * converter + 1] << 9)
            state = None
            for index, entry in enumerate(self.lookup[converter]):
                if entry is None:
                    raise ProgramError(f"lookup entry {index} of converter {converter} never written")
                valid, entry_state, mask, entry_key = entry
                if valid and (key ^ entry_key) & mask == 0:
                    state = entry_state
                    break
            if state is None:
                state = 0
                miss = True
            states.append(state)
        return states, miss

    def program(self):
        groups = []
        for index in range(self.descriptor_count):
            word = self._written(self.descriptors[index], f"descriptor {index}")
            groups.append(Descriptor.unpack(word))
            if groups[-1].last:
                break
        return groups

    def step(self):
        """Run the next step and return its 16 result values in port format."""
        if not self.enable:
            raise ProgramError("solver is not enabled")
        if self.pending_gate is None:
            raise ProgramError("no gate sample pending")
        k = self.steps_run
        current = k % 2
        following = 1 - current
        if k >= self.start_steps:
            message = k - self.start_steps
            if message >= len(self.messages):
                raise ProgramError(f"source message {message} for step {k} has not arrived")
            for j, value in enumerate(self.messages[message]):
                self.stores[following][SOURCE_ENTRY + j] = stored_value(value)

        self.step_count = (self.step_count + 1) & MASK32
        if self.swap_pending:
            self.active_region ^= 1
            self.swap_pending = False
        sample, self.pending_gate = self.pending_gate, None
        self.switch_state, miss = self.lookup_states(sample)
        if miss:
            self.lookup_miss_count = min(self.lookup_miss_count + 1, COUNTER_LIMIT)
            self.status |= STATUS_LOOKUP_MISS

        trace = self.trace = StepTrace(k, sample, list(self.switch_state), list(self.flags),
                                       self.active_region)
        sources_due = k + 1 >= self.start_steps
        results = [0] * RESULT_SLOTS
        writers = {}
        state_converters = set()
        previous_lanes = 0
        for index, group in enumerate(self.program()):
            trace.group = index
            lanes = group.lanes if 1 <= group.lanes <= self.lanes else self.lanes
            count = group.op_count or 1
            phase = 0 if group.phase == 3 else group.phase
            written = {(group.dest + lane) % STORE_ENTRIES for lane in range(lanes)}
            idle = max(0, previous_lanes - count)
            trace.idle_cycles += idle
            trace.issue_cycles += idle + count
            previous_lanes = lanes

            operands = []
            for i in range(count):
                code = self._written(self.operands[(group.op_start + i) % OPERAND_ENTRIES],
                                     f"operand-list entry {(group.op_start + i) % OPERAND_ENTRIES}")
                entry = code & 0x7F
                if code >> 7:
                    if entry in written:
                        raise ProgramError(f"group {index} reads entry {entry} that it writes")
                    if writers.get(entry, 0) > 1:
                        raise ProgramError(f"group {index} reads entry {entry} written twice")
                    value = self.stores[following][entry]
                else:
                    if sources_due and entry >= SOURCE_ENTRY and entry < SOURCE_ENTRY + 16:
                        raise ProgramError(f"group {index} reads source entry {entry} of the current store")
                    value = self.stores[current][entry]
                if value is None:
                    raise ProgramError(f"group {index} reads store entry {entry} never written")
                operand = operand_value(value)
                trace.largest_operand = max(trace.largest_operand, abs(operand))
                if operand_saturated(value):
                    trace.saturated_operands += 1
                operands.append(operand)

            if group.conv < CONVERTERS:
                base = group.coef_base + self.switch_state[group.conv] * self.state_stride
            else:
                base = group.coef_base + self.active_region * self.nodal_size
            addresses = [(base + i) % BANK_WORDS for i in range(count)]
            converter = group.conv % CONVERTERS
            if phase == PHASE_STATE:
                if converter in state_converters:
                    raise ProgramError(f"second state-update group of converter {converter}")
                state_converters.add(converter)

            rows = []
            for lane in range(lanes):
                accumulator = 0
                if phase == PHASE_STATE and self.use_residuals:
                    accumulator = self.residuals[lane][converter]
                for address, operand in zip(addresses, operands):
                    accumulator = accumulate(accumulator, self._read_bank(lane, address) * operand)
                rows.append(accumulator)

            for lane, value in enumerate(rows):
                entry = (group.dest + lane) % STORE_ENTRIES
                self.stores[following][entry] = value
                writers[entry] = writers.get(entry, 0) + 1
                port = port_value(value)
                if port != rounded_quotient(value):
                    trace.saturated_results += 1
                self._observe_write(entry, port)
                for slot, slot_entry in enumerate(self.result_map):
                    if slot_entry == entry:
                        results[slot] = port
                if phase == PHASE_STATE:
                    self.residuals[lane][converter] = residual(value)
            trace.groups.append((phase, lanes, count))

        trace.results = results
        trace.flags_after = list(self.flags)
        self.trace = None
        self.last_trace = trace
        self.steps_run += 1
        return results


class StepTrace:
    """What one step did, kept for the case generator's own checks."""

    def __init__(self, step, sample, states, flags, region):
        self.step = step
        self.sample = sample
        self.states = states
        self.flags_before = flags
        self.region = region
        self.group = None
        self.groups = []
        self.flag_changes = []
        self.issue_cycles = 0
        self.idle_cycles = 0
        self.largest_operand = 0
        self.saturated_operands = 0
        self.saturated_results = 0
        self.results = None
        self.flags_after = None
