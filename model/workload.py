"""Full-size configuration of the tile and the DC-link configuration.

The full configuration holds eight converters of six states with three
terminal nodes each, 24 nodes and 16 sources, at six lanes.  Every
converter is three half-bridge legs, each with a series inductor (states
0 to 2, the leg currents) into a shunt capacitor (states 3 to 5) that feeds
terminal 1 through a resistor.  A leg's midpoint is switched to terminal 0
(upper switch on) or terminal 2 (lower switch on).  With all gates of a
converter off the legs conduct through their diodes, to terminal 2 when the
leg current is positive and to terminal 0 otherwise, with the diode's
resistance added.  Diode flag 2c follows the sign of leg 0's current and
flag 2c+1 that of leg 1, which also decides legs 2.  That gives 12 switching
states per converter: 0 to 7 with every leg driven (leg j at terminal 2 when
bit j of the state is 1) and 8 to 11 with all gates off (8 + flag 2c +
2 * flag 2c+1).  Gate bits 2j and 2j+1 of a converter are leg j's upper and
lower switch, and bits 6 and 7 are not used.

Terminal currents into a converter are taken from the states of the step
before and a fixed conductance at every terminal, so the nodal matrix stays
the same in every switching state.  Every converter's state equations are
discretized by backward Euler with the time step as the unit of time.
Terminal 0 of converter c is tied to source 2c (the supply) and terminal 2
to source 2c+1 (the return), each through a Norton conductance.  Terminal 1
of converter c has a load to ground and a line to terminal 0 of converter
c+1.  All arithmetic that produces coefficients is plain Python floating
point, so the quantized coefficients are the same on every machine.

Vector map: states 0 to 47 (converter c at 6c), node voltages 48 to 71 (node
3c+t is terminal t of converter c), injections 72 to 95 (same order) and
sources 96 to 111 (source 2c and 2c+1 belong to converter c).

Bank layout of every lane: converter c in switching state s starts at
c * 12 * 17 + s * 17.  Its first 8 words are the lane's injection row (lanes
0 to 2, terminal l: six states and two sources), the next 9 the lane's state
row (six states and three terminal voltages).  Two nodal-inverse regions of
4 x 24 words follow at 1632 and 1728.  Nodal group g holds nodes 6g to 6g+5,
lane l the row of node 6g+l, and its 24 words follow the injection order.

Step program, ordered so that no operand waits for its producer: eight
injection groups (three lanes, eight operands), four nodal groups (six
lanes, 24 operands, one shared operand list in converter order, so the
injections of the latest injection groups come last) and eight state-update
groups (six lanes, six states from the current store and then the three
terminal voltages), 232 issue cycles.
"""

import random

from ssn_model import (CONVERTERS, Descriptor, ONE_COEFFICIENT, ONE_PORT, PHASE_INJECTION,
                       PHASE_NODAL, PHASE_STATE, REG_NODAL_BASE, REG_NODAL_SIZE, REG_RESULT_MAP,
                       REG_STATE_STRIDE, coefficient_beat, descriptor_beat, flag_beat,
                       lookup_beat, operand_beat, operand_entry, to_fixed, vector_beat)

LANES = 6
STATES = 6
TERMINALS = 3
NODES = 24
SOURCES = 16
SWITCH_STATES = 12
INJECTION_WORDS = STATES + 2
STATE_WORDS = STATES + TERMINALS
STATE_STRIDE = INJECTION_WORDS + STATE_WORDS
CONVERTER_WORDS = SWITCH_STATES * STATE_STRIDE
NODAL_BASE = CONVERTERS * CONVERTER_WORDS
NODAL_SIZE = NODES // LANES * NODES
BANK_LIMIT = 2048

ENTRY_STATE = 0
ENTRY_VOLTAGE = 48
ENTRY_INJECTION = 72
ENTRY_SOURCE = 96

LOOP_LATENCY = 10
COEFFICIENT_LIMIT = 4.0
OPERAND_LIMIT = 4.0


class Configuration:
    """Everything a case loads before it enables the solver."""

    def __init__(self, beats, registers, program, operand_list, result_map):
        self.beats = beats
        self.registers = registers
        self.program = program
        self.operand_list = operand_list
        self.result_map = result_map


# small dense algebra in plain floats

def identity(size):
    return [[1.0 if i == j else 0.0 for j in range(size)] for i in range(size)]


def multiply(left, right):
    columns = list(zip(*right))
    return [[sum(a * b for a, b in zip(row, column)) for column in columns] for row in left]


def inverse(matrix):
    size = len(matrix)
    work = [list(row) + unit for row, unit in zip(matrix, identity(size))]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            if row != column and work[row][column] != 0.0:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


# converters and network

def converter_parameters(seed=7):
    rng = random.Random(seed)
    parameters = []
    for _ in range(CONVERTERS):
        parameters.append({
            "inductance": [30.0 + 20.0 * rng.random() for _ in range(3)],
            "capacitance": [20.0 + 20.0 * rng.random() for _ in range(3)],
            "leg_resistance": 0.04 + 0.02 * rng.random(),
            "diode_resistance": 0.1,
            "shunt_resistance": 20.0 + 10.0 * rng.random(),
            "output_resistance": 1.5 + 0.5 * rng.random(),
            "switch_conductance": 0.05,
            "supply_conductance": 2.0,
            "return_conductance": 2.0,
            "load_conductance": 0.5 + 0.3 * rng.random(),
            "line_conductance": 0.2,
        })
    return parameters


def leg_connection(state):
    """Terminal (0 or 2) of each leg and whether the diodes conduct."""
    if state < 8:
        return [2 if state >> leg & 1 else 0 for leg in range(3)], False
    flag0 = (state - 8) & 1
    flag1 = (state - 8) >> 1
    return [2 if flag0 else 0, 2 if flag1 else 0, 2 if flag1 else 0], True


def converter_matrices(parameter, state):
    """Discrete state rows (6 x 9) and terminal-current rows (3 x 6)."""
    terminals, diode = leg_connection(state)
    continuous = [[0.0] * STATES for _ in range(STATES)]
    inputs = [[0.0] * TERMINALS for _ in range(STATES)]
    currents = [[0.0] * STATES for _ in range(TERMINALS)]
    output = parameter["output_resistance"]
    for leg in range(3):
        inductance = parameter["inductance"][leg]
        capacitance = parameter["capacitance"][leg]
        resistance = parameter["leg_resistance"] + (parameter["diode_resistance"] if diode else 0.0)
        continuous[leg][leg] = -resistance / inductance
        continuous[leg][3 + leg] = -1.0 / inductance
        inputs[leg][terminals[leg]] = 1.0 / inductance
        continuous[3 + leg][leg] = 1.0 / capacitance
        continuous[3 + leg][3 + leg] = -(1.0 / parameter["shunt_resistance"] + 1.0 / output) / capacitance
        inputs[3 + leg][1] = 1.0 / (output * capacitance)
        currents[terminals[leg]][leg] += 1.0
        currents[1][3 + leg] = -1.0 / output
    implicit = [[(1.0 if i == j else 0.0) - continuous[i][j] for j in range(STATES)] for i in range(STATES)]
    transition = inverse(implicit)
    coupling = multiply(transition, inputs)
    rows = [transition[i] + coupling[i] for i in range(STATES)]
    return rows, currents


def terminal_conductance(parameter):
    return [parameter["switch_conductance"], 3.0 / parameter["output_resistance"],
            parameter["switch_conductance"]]


def nodal_matrix(parameters, load_scale=None):
    """Nodal admittance; load_scale maps a converter to a factor on its load."""
    load_scale = load_scale or {}
    matrix = [[0.0] * NODES for _ in range(NODES)]
    for c, parameter in enumerate(parameters):
        node = 3 * c
        for t, conductance in enumerate(terminal_conductance(parameter)):
            matrix[node + t][node + t] += conductance
        matrix[node][node] += parameter["supply_conductance"]
        matrix[node + 2][node + 2] += parameter["return_conductance"]
        matrix[node + 1][node + 1] += parameter["load_conductance"] * load_scale.get(c, 1.0)
        far = 3 * ((c + 1) % CONVERTERS)
        line = parameter["line_conductance"]
        matrix[node + 1][node + 1] += line
        matrix[far][far] += line
        matrix[node + 1][far] -= line
        matrix[far][node + 1] -= line
    return matrix


class Plant:
    """Float matrices of the full configuration, one nodal inverse per network."""

    def __init__(self, seed=7):
        self.parameters = converter_parameters(seed)
        self.injection = []
        self.update = []
        for parameter in self.parameters:
            injections = []
            updates = []
            for state in range(SWITCH_STATES):
                rows, currents = converter_matrices(parameter, state)
                source = [[parameter["supply_conductance"], 0.0], [0.0, 0.0],
                          [0.0, parameter["return_conductance"]]]
                injections.append([[-value for value in currents[t]] + source[t] for t in range(TERMINALS)])
                updates.append(rows)
            self.injection.append(injections)
            self.update.append(updates)
        self.networks = [inverse(nodal_matrix(self.parameters)),
                         inverse(nodal_matrix(self.parameters, {2: 2.5, 5: 0.4}))]

    def bank_image(self, regions=(0,), networks=(0, 1)):
        """Bank words per lane as {address: coefficient}; region r holds network networks[r]."""
        image = [dict() for _ in range(LANES)]
        for c in range(CONVERTERS):
            for state in range(SWITCH_STATES):
                base = c * CONVERTER_WORDS + state * STATE_STRIDE
                for lane in range(LANES):
                    if lane < TERMINALS:
                        for i, value in enumerate(self.injection[c][state][lane]):
                            image[lane][base + i] = quantize(value)
                    for i, value in enumerate(self.update[c][state][lane]):
                        image[lane][base + INJECTION_WORDS + i] = quantize(value)
        for region in regions:
            inverse_matrix = self.networks[networks[region]]
            for group in range(NODES // LANES):
                for lane in range(LANES):
                    node = LANES * group + lane
                    base = NODAL_BASE + region * NODAL_SIZE + NODES * group
                    for i in range(NODES):
                        image[lane][base + i] = quantize(inverse_matrix[node][i])
        return image

    def nodal_beats(self, region, network):
        beats = []
        inverse_matrix = self.networks[network]
        for lane in range(LANES):
            for group in range(NODES // LANES):
                base = NODAL_BASE + region * NODAL_SIZE + NODES * group
                for i in range(NODES):
                    beats.append(coefficient_beat(lane, base + i,
                                                  quantize(inverse_matrix[LANES * group + lane][i])))
        return beats


def quantize(value):
    if abs(value) >= COEFFICIENT_LIMIT:
        raise ValueError(f"coefficient {value} is not well inside the range")
    return to_fixed(value, 28)


# program, lookup and flags

def full_program():
    operand_list = []
    program = []
    for c in range(CONVERTERS):
        start = len(operand_list)
        operand_list += [operand_entry(ENTRY_STATE + 6 * c + i, False) for i in range(STATES)]
        operand_list += [operand_entry(ENTRY_SOURCE + 2 * c + i, True) for i in range(2)]
        program.append(Descriptor(ENTRY_INJECTION + 3 * c, TERMINALS, start, INJECTION_WORDS,
                                  c * CONVERTER_WORDS, c, PHASE_INJECTION))
    nodal_start = len(operand_list)
    operand_list += [operand_entry(ENTRY_INJECTION + node, True) for node in range(NODES)]
    for group in range(NODES // LANES):
        program.append(Descriptor(ENTRY_VOLTAGE + LANES * group, LANES, nodal_start, NODES,
                                  NODAL_BASE + NODES * group, 8, PHASE_NODAL))
    for c in range(CONVERTERS):
        start = len(operand_list)
        operand_list += [operand_entry(ENTRY_STATE + 6 * c + i, False) for i in range(STATES)]
        operand_list += [operand_entry(ENTRY_VOLTAGE + 3 * c + t, True) for t in range(TERMINALS)]
        program.append(Descriptor(ENTRY_STATE + 6 * c, LANES, start, STATE_WORDS,
                                  c * CONVERTER_WORDS + INJECTION_WORDS, c, PHASE_STATE))
    program[-1].last = True
    return program, operand_list


def issue_cycles(program):
    cycles = 0
    previous = 0
    for group in program:
        count = group.op_count or 1
        cycles += max(0, previous - count) + count
        previous = group.lanes
    return cycles


def scoreboard_waits(program, operand_list, latency=LOOP_LATENCY):
    """Cycles the scoreboard would add, with lane l's result readable latency + l after the last issue."""
    readable = {}
    cycle = 0
    waits = 0
    previous = 0
    for group in program:
        count = group.op_count or 1
        cycle += max(0, previous - count)
        for i in range(count):
            code = operand_list[(group.op_start + i) % 256]
            if code >> 7 and readable.get(code & 0x7F, 0) > cycle:
                waits += readable[code & 0x7F] - cycle
                cycle = readable[code & 0x7F]
            cycle += 1
        for lane in range(group.lanes):
            readable[(group.dest + lane) % 128] = cycle - 1 + latency + lane
        previous = group.lanes
    return waits


def gate_byte(terminals):
    return sum(1 << (2 * leg + (1 if terminal == 2 else 0)) for leg, terminal in enumerate(terminals))


def lookup_entries(converter=0):
    """The 12 entries of one converter as (valid, state, mask, key), rotated by the converter's number.

    No key matches two entries, so the order changes no state, and every
    converter gets a table of its own.
    """
    entries = []
    for state in range(8):
        entries.append((1, state, 0x03F, gate_byte(leg_connection(state)[0])))
    for state in range(8, 12):
        flags = state - 8
        entries.append((1, state, 0x33F, (flags & 1) << 8 | (flags >> 1) << 9))
    return entries[converter:] + entries[:converter]


def flag_settings(c):
    """(flag, valid, polarity, entry, threshold) of converter c's two flags."""
    return [(2 * c, 1, 0, ENTRY_STATE + 6 * c, 0), (2 * c + 1, 1, 0, ENTRY_STATE + 6 * c + 1, 0)]


def default_result_map():
    return ([ENTRY_VOLTAGE + 3 * c + 1 for c in range(CONVERTERS)]
            + [ENTRY_STATE + 6 * c for c in range(CONVERTERS)])


# stimulus

def gate_sequence(steps, seed, start=0):
    """Gate samples of a step-level PWM with one all-off step per nine steps per converter."""
    rng = random.Random(seed)
    duty = [[0.3 + 0.4 * rng.random() for _ in range(3)] for _ in range(CONVERTERS)]
    offset = [[rng.randrange(10) for _ in range(3)] for _ in range(CONVERTERS)]
    samples = []
    for k in range(start, start + steps):
        sample = 0
        for c in range(CONVERTERS):
            if k % 9 == c % 9:
                byte = 0
            else:
                byte = gate_byte([0 if ((k + offset[c][leg]) % 10) / 10.0 < duty[c][leg] else 2
                                  for leg in range(3)])
            byte |= rng.getrandbits(2) << 6
            sample |= byte << (8 * c)
        samples.append(sample)
    return samples


def source_sequence(steps, start=0):
    """Supplies near 1 per unit with a small triangle ripple, returns near 0."""
    messages = []
    for k in range(start, start + steps):
        values = []
        for c in range(CONVERTERS):
            values.append(ONE_PORT + ((3 * k + 7 * c) % 32 - 16) * (ONE_PORT // 320))
            values.append(((5 * k + 3 * c) % 16 - 8) * (ONE_PORT // 1000))
        messages.append(values)
    return messages


# configurations

def configuration_beats(image, program, operand_list, lookup, flags, vectors, extra=(), operand_offset=0):
    """operand_offset: list index of the first operand_list entry (the list wraps at 256)."""
    beats = []
    for c in range(CONVERTERS):
        for index, (valid, state, mask, key) in enumerate(lookup[c]):
            beats.append(lookup_beat(c, index, valid, state, mask, key))
    for flag, valid, polarity, entry, threshold in flags:
        beats.append(flag_beat(flag, valid, polarity, entry, threshold))
    for index, descriptor in enumerate(program):
        beats.append(descriptor_beat(index, descriptor))
    for index, code in enumerate(operand_list):
        beats.append(operand_beat((operand_offset + index) % 256, code))
    for lane, words in enumerate(image):
        for address in sorted(words):
            beats.append(coefficient_beat(lane, address, words[address]))
    beats += list(extra)
    for store, entry, value in vectors:
        beats.append(vector_beat(store, entry, value))
    return beats


def layout_registers(result_map, stride=STATE_STRIDE, nodal_base=NODAL_BASE, nodal_size=NODAL_SIZE):
    registers = [(REG_STATE_STRIDE, stride), (REG_NODAL_BASE, nodal_base), (REG_NODAL_SIZE, nodal_size)]
    registers += [(REG_RESULT_MAP + slot, entry) for slot, entry in enumerate(result_map)]
    return registers


def full_configuration(plant, initial_states, initial_sources=(), result_map=None, lookup=None,
                       flags=None, extra=()):
    """initial_sources: (store, 16 values) pairs written for the first steps when start_steps > 0."""
    program, operand_list = full_program()
    result_map = result_map or default_result_map()
    lookup = lookup or [lookup_entries(c) for c in range(CONVERTERS)]
    flags = flags or [setting for c in range(CONVERTERS) for setting in flag_settings(c)]
    vectors = [(0, ENTRY_STATE + i, value) for i, value in enumerate(initial_states)]
    for store, values in initial_sources:
        vectors += [(store, ENTRY_SOURCE + j, value) for j, value in enumerate(values)]
    beats = configuration_beats(plant.bank_image(), program, operand_list, lookup, flags, vectors, extra)
    return Configuration(beats, layout_registers(result_map), program, operand_list, result_map)


def bank_usage(image):
    """Words each lane needs: one past its highest address."""
    return [max(words) + 1 if words else 0 for words in image]


def bank_words_needed(lanes, regions=2):
    """Words of the largest lane when the full configuration is laid out on a number of lanes."""
    injection_rows = -(-TERMINALS // lanes)
    state_rows = -(-STATES // lanes)
    nodal_rows = -(-NODES // lanes)
    stride = injection_rows * INJECTION_WORDS + state_rows * STATE_WORDS
    return CONVERTERS * SWITCH_STATES * stride + regions * nodal_rows * NODES


def check_bank_capacity(plant):
    image = plant.bank_image(regions=(0, 1))
    usage = bank_usage(image)
    assert max(usage) == bank_words_needed(LANES) == 1824, usage
    assert max(usage) <= BANK_LIMIT
    return usage


# checks of the float system

def closed_loop_matrix(plant, states, network=0):
    """x(k+1) = M x(k) for a choice of switching state per converter, sources at 0."""
    import numpy
    size = STATES * CONVERTERS
    transition = numpy.zeros((size, size))
    coupling = numpy.zeros((size, NODES))
    currents = numpy.zeros((NODES, size))
    for c, state in enumerate(states):
        rows = numpy.array(plant.update[c][state])
        transition[6 * c:6 * c + 6, 6 * c:6 * c + 6] = rows[:, :STATES]
        coupling[6 * c:6 * c + 6, 3 * c:3 * c + 3] = rows[:, STATES:]
        injection = numpy.array(plant.injection[c][state])
        currents[3 * c:3 * c + 3, 6 * c:6 * c + 6] = injection[:, :STATES]
    return transition + coupling @ numpy.array(plant.networks[network]) @ currents


def spectral_radius(plant, samples=200, seed=11):
    """Largest spectral radius over uniform and random switching-state choices."""
    import numpy
    rng = random.Random(seed)
    choices = [[state] * CONVERTERS for state in range(SWITCH_STATES)]
    choices += [[rng.randrange(SWITCH_STATES) for _ in range(CONVERTERS)] for _ in range(samples)]
    largest = 0.0
    for network in range(len(plant.networks)):
        for states in choices:
            radius = max(abs(numpy.linalg.eigvals(closed_loop_matrix(plant, states, network))))
            largest = max(largest, radius)
    return largest


def float_run(plant, steps, seed=23, network=0):
    """Largest |state|, |voltage| and |injection| of a float run with the workload stimulus."""
    import numpy
    gates = gate_sequence(steps, seed)
    sources = source_sequence(steps)
    x = numpy.zeros(STATES * CONVERTERS)
    inverse_matrix = numpy.array(plant.networks[network])
    largest = [0.0, 0.0, 0.0]
    injection_rows = [[numpy.array(rows) for rows in converter] for converter in plant.injection]
    update_rows = [[numpy.array(rows) for rows in converter] for converter in plant.update]
    lookup = lookup_entries()
    for k in range(steps):
        states = []
        for c in range(CONVERTERS):
            key = (gates[k] >> (8 * c) & 0xFF | int(x[6 * c] >= 0) << 8 | int(x[6 * c + 1] >= 0) << 9)
            states.append(next((state for valid, state, mask, entry in lookup
                                if valid and (key ^ entry) & mask == 0), 0))
        injection = numpy.zeros(NODES)
        for c in range(CONVERTERS):
            operands = numpy.concatenate([x[6 * c:6 * c + 6],
                                          numpy.array(sources[k][2 * c:2 * c + 2]) / ONE_PORT])
            injection[3 * c:3 * c + 3] = injection_rows[c][states[c]] @ operands
        voltage = inverse_matrix @ injection
        following = numpy.zeros_like(x)
        for c in range(CONVERTERS):
            operands = numpy.concatenate([x[6 * c:6 * c + 6], voltage[3 * c:3 * c + 3]])
            following[6 * c:6 * c + 6] = update_rows[c][states[c]] @ operands
        x = following
        largest = [max(largest[0], abs(x).max()), max(largest[1], abs(voltage).max()),
                   max(largest[2], abs(injection).max())]
    return largest


# DC link

DCLINK_INCREMENT = 102
DCLINK_STRIDE = 4
DCLINK_NODAL_BASE = 8


def dclink_parameters():
    """Per-unit bases of the DC link of the review's fourth finding.

    A 100 uF link charged at 1 A with a 256 ns step rises by
    h * I / C = 256e-9 * 1 / 100e-6 = 2.56 mV a step.  The bases are chosen so
    that this rise is 102 * 2^-28 per unit, an exact coefficient and 102/256 =
    0.40 of an operand step (2^-20): I_base = 1 A (so 1 A and 3 A are exact
    source values) and V_base = 2.56e-3 * 2^28 / 102 = 6737.2 V.  At 3 A the
    rise is 1.20 operand steps a step.
    """
    step = 256e-9
    capacitance = 100e-6
    current_base = 1.0
    voltage_base = step * current_base / capacitance * (1 << 28) / DCLINK_INCREMENT
    return {"step": step, "capacitance": capacitance, "current_base": current_base,
            "voltage_base": voltage_base}


def dclink_configuration():
    """Converter 0 is the link capacitor, and source 0 is the charging current.

    The capacitor's state x is its voltage, and its Norton companion
    resistance R is taken as 1 per unit: the injection is j = x / R + i, the
    node voltage v = R * j and the update x' = (1 - a) x + a v with
    a = h / (R C).  For a constant current this reduces to x' = x + a i, so R
    drops out of the state.  The increment a per ampere is the
    DCLINK_INCREMENT of dclink_parameters.  Every group uses lane 0 only, and
    each group follows its producer directly.  Result slot 0 is the link
    voltage, slot 1 the node voltage, slot 2 the injection, and the other
    slots name an entry that no row writes.
    """
    one = ONE_COEFFICIENT
    increment = DCLINK_INCREMENT
    words = {0: one, 1: one, 2: one - increment, 3: increment, DCLINK_NODAL_BASE: one}
    operand_list = [operand_entry(0, False), operand_entry(ENTRY_SOURCE, True),
                    operand_entry(ENTRY_INJECTION, True),
                    operand_entry(0, False), operand_entry(ENTRY_VOLTAGE, True)]
    program = [Descriptor(ENTRY_INJECTION, 1, 0, 2, 0, 0, PHASE_INJECTION),
               Descriptor(ENTRY_VOLTAGE, 1, 2, 1, DCLINK_NODAL_BASE, 8, PHASE_NODAL),
               Descriptor(ENTRY_STATE, 1, 3, 2, 2, 0, PHASE_STATE, last=True)]
    catch_all = [(1, 0, 0, 0)] + [(0, 0, 0, 0)] * (SWITCH_STATES - 1)
    lookup = [catch_all for _ in range(CONVERTERS)]
    flags = [(flag, 0, 0, 0, 0) for flag in range(16)]
    result_map = [ENTRY_STATE, ENTRY_VOLTAGE, ENTRY_INJECTION] + [127] * 13
    image = [words] + [dict() for _ in range(LANES - 1)]
    beats = configuration_beats(image, program, operand_list, lookup, flags, [(0, ENTRY_STATE, 0)])
    registers = layout_registers(result_map, DCLINK_STRIDE, DCLINK_NODAL_BASE, 1)
    return Configuration(beats, registers, program, operand_list, result_map)


def dclink_sources(currents):
    """One message a step carrying the charging current (amperes) as source 0."""
    return [[to_fixed(current, 20)] + [0] * (SOURCES - 1) for current in currents]
