# XPIC reference model

# Latencies at the ports
SAMPLE_LATENCY = 10
PILOT_LEAD = 4
EARLY_LEAD = 6
LMS_LOOP = 7
WEIGHT_DELAY = 3
COMMIT_DELAY = 4

# Stage depths
CHANNEL_STAGES = 3
TREE_STAGES = 3
CANCELLER_STAGES = 3
OUTPUT_STAGES = 1
GRADIENT_STAGES = 2
ACCUMULATOR_STAGES = 1
COEFFICIENT_STAGES = 1

# First edge after a register write at edge W that uses the new value, as W + delay.
# Freeze, restart and STEP act on the update loaded into L6 at that edge, and
# AMPLITUDE on the error whose L2 stage is loaded at that edge.
FREEZE_DELAY = 1
RESTART_DELAY = 1
STEP_DELAY = 1
AMPLITUDE_DELAY = 1
AMPLITUDE_STAGE = 2

assert SAMPLE_LATENCY == CHANNEL_STAGES + TREE_STAGES + CANCELLER_STAGES + OUTPUT_STAGES
assert PILOT_LEAD == CANCELLER_STAGES + OUTPUT_STAGES
assert EARLY_LEAD == SAMPLE_LATENCY - (CHANNEL_STAGES + 1)
assert LMS_LOOP == CANCELLER_STAGES + GRADIENT_STAGES + ACCUMULATOR_STAGES + COEFFICIENT_STAGES
assert COMMIT_DELAY == WEIGHT_DELAY + 1
assert RESTART_DELAY == 1
assert 1 <= AMPLITUDE_STAGE < CANCELLER_STAGES

# Register map
ADDR_ID = 0x000
ADDR_POINTING = 0x001
ADDR_STEP = 0x002
ADDR_CONTROL = 0x003
ADDR_AMPLITUDE = 0x004
ADDR_LOAD_LOW = 0x008
ADDR_LOAD_HIGH = 0x009
ADDR_LOAD_COMMIT = 0x00A
ADDR_COEF = 0x010
ADDR_ACC = 0x018
ADDR_MBIST_CONTROL = 0x030
ADDR_MBIST_STATUS = 0x031
ADDR_MBIST_RESULT = 0x050

# Register port transfers
# Two accesses are at least MIN_TRANSFER_GAP clk_smp edges apart, because each
# passes the request and the acknowledge synchronizers in both directions.
TRANSFER_WRITE = 1
TRANSFER_READ = 2
TRANSFER_WAIT = 3
MIN_TRANSFER_GAP = 6
TRANSFER_GAP = 24

ID_MAGIC = 0x5850
REVISION = 0x01
RESET_STEP = 15
RESET_CONTROL = 0x1
SRAM_ENTRIES = 256

# Widths
CONTRIBUTION_BITS = 18
BEAM_BITS = 16
COEF_BITS = 12
ACC_BITS = 24
OUTPUT_BITS = 12
ERROR_BITS = 13
GRADIENT_BITS = 30

# Identity accumulators, {C11, C12, C21, C22} each (real, imaginary)
ACC_ONE = 1 << 22
IDENTITY = ((ACC_ONE, 0), (0, 0), (0, 0), (ACC_ONE, 0))

# Memory test fields
MBIST_START = 0x1
MBIST_CONTROL_FIELDS = 0x3FFFF100
MBIST_BUSY = 0x1
MBIST_DONE = 0x2
MBIST_PASS = 0x4
MBIST_FAILED_SHIFT = 16
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1

# March C- over seven backgrounds. Each element is its address order and its
# operations, each (write, inverted).
MBIST_BACKGROUNDS = (1, 2, 3, 4, 5, 6, 0)
MARCH_ELEMENTS = (
    (True, ((True, False),)),
    (True, ((False, False), (True, True))),
    (True, ((False, True), (True, False))),
    (False, ((False, False), (True, True))),
    (False, ((False, True), (True, False))),
    (True, ((False, False),)),
)
MBIST_OPERATIONS = len(MBIST_BACKGROUNDS) * SRAM_ENTRIES * sum(len(ops) for _, ops in MARCH_ELEMENTS)

# Edges from the start edge S. Select alone at S and S + 1, one operation at each
# edge up to S + 17,921 and select dropped at S + 17,922. Channel 0 sees that
# CHANNELS edges later, and its weight register holds the functional word
# again five edges after that.
MBIST_ENTRY_EDGES = 2
MBIST_EXIT_EDGES = 5

assert MBIST_OPERATIONS == 17920


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def fits(value, bits):
    # Guard the exact steps, which must never need a wider register
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError("%d does not fit %d bits" % (value, bits))
    return value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def beam_narrow(b):
    return saturate(round_shift(b, 3), BEAM_BITS)


def coef_narrow(acc):
    return saturate(round_shift(acc, 12), COEF_BITS)


def output_narrow(p):
    return saturate(round_shift(p, 14), OUTPUT_BITS)


def effective_step(step):
    return max(step & 0xF, 4)


def lms_decrement(g, step):
    # Round the scaled gradient half up before the subtraction, so a tie falls
    k = effective_step(step)
    if k == 4:
        return g
    return (g + (1 << (k - 5))) >> (k - 4)


def acc_update(acc, g, step):
    return saturate(acc - lms_decrement(g, step), ACC_BITS)


def complex_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def gradient(e, s):
    return (fits(e[0] * s[0] + e[1] * s[1], GRADIENT_BITS), fits(e[1] * s[0] - e[0] * s[1], GRADIENT_BITS))


def unpack_sample(word):
    # {V_Q, V_I, H_Q, H_I}
    h = (signed(word, 8), signed(word >> 8, 8))
    v = (signed(word >> 16, 8), signed(word >> 24, 8))
    return h, v


def pack_sample(h, v):
    word = 0
    for shift, part in ((0, h[0]), (8, h[1]), (16, v[0]), (24, v[1])):
        word |= (part & 0xFF) << shift
    return word


def unpack_weights(word):
    # {w_xv, w_xh, w_cv, w_ch}, each {imaginary, real}
    parts = [signed(word >> (8 * i), 8) for i in range(8)]
    return tuple((parts[2 * i], parts[2 * i + 1]) for i in range(4))


def pack_weights(w_ch, w_cv, w_xh, w_xv):
    word = 0
    for index, weight in enumerate((w_ch, w_cv, w_xh, w_xv)):
        word |= (weight[0] & 0xFF) << (16 * index)
        word |= (weight[1] & 0xFF) << (16 * index + 8)
    return word


def channel_contribution(weights, sample):
    w_ch, w_cv, w_xh, w_xv = weights
    h, v = sample
    co = complex_add(complex_mul(w_ch, h), complex_mul(w_cv, v))
    cross = complex_add(complex_mul(w_xh, h), complex_mul(w_xv, v))
    for part in co + cross:
        fits(part, CONTRIBUTION_BITS)
    return co, cross


def canceller_output(coef, s1, s2):
    c11, c12, c21, c22 = coef
    p1 = complex_add(complex_mul(c11, s1), complex_mul(c12, s2))
    p2 = complex_add(complex_mul(c21, s1), complex_mul(c22, s2))
    y1 = (output_narrow(p1[0]), output_narrow(p1[1]))
    y2 = (output_narrow(p2[0]), output_narrow(p2[1]))
    return y1, y2


def pilot_symbols(pilot_data, amplitude):
    # {X_Q, X_I, C_Q, C_I}, 1 means -1
    signs = [-1 if (pilot_data >> i) & 1 else 1 for i in range(4)]
    return (signs[0] * amplitude, signs[1] * amplitude), (signs[2] * amplitude, signs[3] * amplitude)


def error_terms(y, pilot_data, amplitude):
    reference = pilot_symbols(pilot_data, amplitude)
    return tuple((fits(y[i][0] - reference[i][0], ERROR_BITS), fits(y[i][1] - reference[i][1], ERROR_BITS))
                 for i in range(2))


def gradients(e, s):
    e1, e2 = e
    s1, s2 = s
    return (gradient(e1, s1), gradient(e1, s2), gradient(e2, s1), gradient(e2, s2))


def pack_output(y):
    y1, y2 = y
    word = 0
    for shift, part in ((0, y1[0]), (12, y1[1]), (24, y2[0]), (36, y2[1])):
        word |= (part & 0xFFF) << shift
    return word


def unpack_output(word):
    parts = [signed(word >> (12 * i), 12) for i in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


# Memory test
def mbist_cycles(channels):
    return MBIST_ENTRY_EDGES + MBIST_OPERATIONS + channels + MBIST_EXIT_EDGES


def background_word(background):
    if background == 0:
        return 0
    return sum(1 << i for i in range(WORD_BITS) if (i >> (background - 1)) & 1)


def march_operations():
    # Yield (background, write, inverted, address) in the order of the run
    for background in MBIST_BACKGROUNDS:
        for ascending, operations in MARCH_ELEMENTS:
            addresses = range(SRAM_ENTRIES) if ascending else range(SRAM_ENTRIES - 1, -1, -1)
            for address in addresses:
                for write, inverted in operations:
                    yield background, write, inverted, address


def march(memory, flip_entry=None, flip_bit=0):
    # Run the test on one memory, any object indexed by entry. Returns the
    # result word: [0] failed, [15:8] first failing entry, [21:16] its lowest failing bit.
    words = {background: background_word(background) for background in MBIST_BACKGROUNDS}
    result = 0
    for background, write, inverted, address in march_operations():
        word = words[background] ^ (WORD_MASK if inverted else 0)
        if write:
            memory[address] = word
            continue
        read = memory[address]
        if read is None:
            raise ModelError("memory test reads entry %d before writing it" % address)
        expected = word ^ (1 << flip_bit if address == flip_entry else 0)
        mismatch = (read ^ expected) & WORD_MASK
        if mismatch and not result:
            bit = (mismatch & -mismatch).bit_length() - 1
            result = 1 | (address << 8) | (bit << 16)
    return result


def mbist_fields(control):
    # Inject enable, channel, entry and bit of an MBIST_CONTROL word
    return bool(control >> 8 & 1), control >> 12 & 0xF, control >> 16 & 0xFF, control >> 24 & 0x3F


def mbist_run(channels, control):
    # Results and SRAM contents after a run on good memories
    enable, channel, entry, bit = mbist_fields(control)
    results = []
    contents = []
    for index in range(channels):
        memory = [None] * SRAM_ENTRIES
        flipped = enable and index == channel
        results.append(march(memory, entry if flipped else None, bit))
        contents.append(memory)
    return results, contents


def mbist_status(results):
    status = MBIST_DONE
    for channel, result in enumerate(results):
        status |= (result & 1) << (MBIST_FAILED_SHIFT + channel)
    if not status >> MBIST_FAILED_SHIFT:
        status |= MBIST_PASS
    return status


def mbist_outcome(channels, control=0):
    # MBIST_STATUS, the MBIST_RESULT_c words and MBIST_CYCLES of a run started by control
    results, _ = mbist_run(channels, control)
    return mbist_status(results), results, mbist_cycles(channels)


class RegisterState:
    __slots__ = ("pointing", "step", "freeze", "amplitude", "staging", "sram", "coef", "acc",
                 "mbist_control", "mbist_status", "mbist_results")

    def __init__(self, model):
        self.pointing = model.pointing
        self.step = model.step
        self.freeze = model.freeze
        self.amplitude = model.amplitude
        self.staging = tuple(model.staging)
        self.sram = tuple({entry: word for entry, word in enumerate(path.sram) if word is not None}
                          for path in model.paths)
        self.coef = model.coef
        self.acc = model.acc
        self.mbist_control = model.mbist_control
        self.mbist_status = model.mbist_status_after(model.cycles)
        self.mbist_results = tuple(model.mbist_result_after(model.cycles, channel)
                                   for channel in range(model.channels))


class Stage:
    __slots__ = ("valid", "data")

    def __init__(self, valid=False, data=None):
        self.valid = valid
        self.data = data


class WeightPath:
    __slots__ = ("sram", "address", "write", "write_data", "read_data", "hold", "weight")

    def __init__(self):
        self.sram = [None] * SRAM_ENTRIES
        self.address = 0
        self.write = False
        self.write_data = None
        self.read_data = None
        self.hold = False
        self.weight = None


class XpicModel:

    def __init__(self, channels=10):
        if not 4 <= channels <= 10:
            raise ValueError("CHANNELS must be 4 to 10")
        self.channels = channels
        self.beam_bits = CONTRIBUTION_BITS + (channels - 1).bit_length()
        self.paths = [WeightPath() for _ in range(channels)]
        self.staging = [None, None]
        self.cycles = 0
        self.mbist_start = None
        self.mbist_end = None
        self.reset_sample()

    # Sample domain reset
    def reset_sample(self):
        # Stop a memory test in progress, which leaves every SRAM word undefined
        if self.mbist_end is not None and self.cycles < self.mbist_end:
            for path in self.paths:
                path.sram = [None] * SRAM_ENTRIES
                path.read_data = None
                path.weight = None
        self.mbist_control = 0
        self.mbist_start = None
        self.mbist_end = None
        self.mbist_final = None
        self.mbist_status = 0
        self.mbist_results = [0] * self.channels

        self.pointing = 0
        self.step = RESET_STEP
        self.freeze = bool(RESET_CONTROL & 1)
        self.amplitude = 0
        self.restart = False
        self.load = None
        self.step_line = [RESET_STEP] * (STEP_DELAY - 1)
        self.amplitude_line = [0] * (AMPLITUDE_DELAY - 1)
        self.freeze_line = [self.freeze] * (FREEZE_DELAY - 1)
        # Read entry 0 through the reset, so the weights hold its word at the release
        for path in self.paths:
            path.address = 0
            path.write = False
            path.hold = False
            word = path.sram[0]
            path.read_data = None if word is None else unpack_weights(word)
            path.weight = path.read_data

        self.input_stage = Stage()
        self.channel_stages = [Stage() for _ in range(CHANNEL_STAGES - 1)]
        self.tree_stages = [Stage() for _ in range(TREE_STAGES)]
        self.canceller_stages = [Stage() for _ in range(CANCELLER_STAGES)]
        self.gradient_stages = [Stage() for _ in range(GRADIENT_STAGES)]
        self.early_valid = False
        self.dem_valid = False
        self.dem_data = 0
        self.acc = IDENTITY
        self.coef = tuple((coef_narrow(re), coef_narrow(im)) for re, im in IDENTITY)
        self.acc_held = self.acc
        self.coef_held = self.coef

    # One clk_smp cycle: outputs of this cycle, then the edge at its end
    def cycle(self, adc_data, adc_valid, pilot_data, pilot_valid):
        outputs = (self.dem_data, self.dem_valid, self.early_valid)
        self.acc_held = self.acc
        self.coef_held = self.coef

        # Drop the samples captured while the memory test runs, and end it at E
        edge = self.cycles + 1
        if self.mbist_busy_after(edge - 1):
            adc_valid = False
        if edge == self.mbist_end:
            self.mbist_finish()

        # Take the control values seen at this edge
        step_used = self.step_line[-1] if self.step_line else self.step
        amplitude_used = self.amplitude_line[-1] if self.amplitude_line else self.amplitude
        freeze_used = self.freeze_line[-1] if self.freeze_line else self.freeze

        # Form L7, the coefficient register
        next_coef = tuple((coef_narrow(re), coef_narrow(im)) for re, im in self.acc)

        # Form L6, the accumulators
        last_gradient = self.gradient_stages[-1]
        if self.restart:
            next_acc = IDENTITY
        elif last_gradient.valid and not freeze_used:
            g = last_gradient.data["g"]
            next_acc = tuple(
                (acc_update(acc[0], grad[0], step_used), acc_update(acc[1], grad[1], step_used))
                for acc, grad in zip(self.acc, g))
        else:
            next_acc = self.acc

        # Shift the gradient stages, g formed entering the last
        last_canceller = self.canceller_stages[-1]
        gradient_input = Stage(last_canceller.valid and last_canceller.data["update"])
        if gradient_input.valid:
            gradient_input.data = {"e": last_canceller.data["e"], "s": last_canceller.data["s"]}
        next_gradient = [gradient_input] + self.gradient_stages[:-1]
        entering_last = next_gradient[-1]
        if entering_last.valid:
            data = dict(entering_last.data)
            data["g"] = gradients(data["e"], data["s"])
            next_gradient[-1] = Stage(True, data)

        # Load the output register only with a valid sample
        next_dem_valid = last_canceller.valid
        next_dem_data = self.dem_data
        if last_canceller.valid:
            next_dem_data = pack_output(last_canceller.data["y"])
        next_early_valid = self.channel_stages[-1].valid

        # Shift the canceller, y formed entering L1, A taken entering L2 and e entering the last stage
        tree_out = self.tree_stages[-1]
        canceller_input = Stage(tree_out.valid)
        if tree_out.valid:
            s1, s2 = tree_out.data
            canceller_input.data = {
                "s": (s1, s2),
                "y": canceller_output(self.coef, s1, s2),
                "pilot": pilot_data & 0xF,
                "update": bool(pilot_valid),
            }
        next_canceller = [canceller_input] + self.canceller_stages[:-1]
        entering_amplitude = next_canceller[AMPLITUDE_STAGE - 1]
        if entering_amplitude.valid:
            data = dict(entering_amplitude.data)
            data["amplitude"] = signed(amplitude_used, 12)
            next_canceller[AMPLITUDE_STAGE - 1] = Stage(True, data)
        entering_last = next_canceller[-1]
        if entering_last.valid:
            data = dict(entering_last.data)
            data["e"] = error_terms(data["y"], data["pilot"], data["amplitude"])
            next_canceller[-1] = Stage(True, data)

        # Shift the tree, b summed entering the first and s narrowed entering the last
        channel_out = self.channel_stages[-1]
        tree_input = Stage(channel_out.valid)
        if channel_out.valid:
            co = (sum(c[0][0] for c in channel_out.data), sum(c[0][1] for c in channel_out.data))
            cross = (sum(c[1][0] for c in channel_out.data), sum(c[1][1] for c in channel_out.data))
            for part in co + cross:
                fits(part, self.beam_bits)
            tree_input.data = (co, cross)
        next_tree = [tree_input] + self.tree_stages[:-1]
        entering_last = next_tree[-1]
        if entering_last.valid:
            co, cross = entering_last.data
            next_tree[-1] = Stage(True, (
                (beam_narrow(co[0]), beam_narrow(co[1])),
                (beam_narrow(cross[0]), beam_narrow(cross[1]))))

        # Form the products from the input register and the weight registers
        product_input = Stage(self.input_stage.valid)
        if self.input_stage.valid:
            contributions = []
            for channel, path in enumerate(self.paths):
                if path.weight is None:
                    raise ModelError("cycle %d: valid sample meets undefined weights in channel %d"
                                     % (self.cycles, channel))
                contributions.append(channel_contribution(path.weight, self.input_stage.data[channel]))
            product_input.data = contributions
        next_channel = [product_input] + self.channel_stages[:-1]

        # Capture the input register
        next_input = Stage(bool(adc_valid))
        if adc_valid:
            next_input.data = [unpack_sample(adc_data >> (32 * c)) for c in range(self.channels)]

        # Step the SRAM path of every channel
        for channel, path in enumerate(self.paths):
            next_weight = path.weight if path.hold else path.read_data
            if path.write:
                path.sram[path.address] = path.write_data
                next_hold = True
                next_read = path.read_data
            else:
                word = path.sram[path.address]
                next_read = None if word is None else unpack_weights(word)
                next_hold = False
            if self.load is not None and self.load[0] == channel:
                path.address = self.load[1]
                path.write = True
                path.write_data = self.load[2]
            else:
                path.address = self.pointing
                path.write = False
            path.weight = next_weight
            path.read_data = next_read
            path.hold = next_hold

        # Shift the control delay lines
        if self.step_line:
            self.step_line = [self.step] + self.step_line[:-1]
        if self.amplitude_line:
            self.amplitude_line = [self.amplitude] + self.amplitude_line[:-1]
        if self.freeze_line:
            self.freeze_line = [self.freeze] + self.freeze_line[:-1]
        self.restart = False
        self.load = None

        # Commit the edge
        self.coef = next_coef
        self.acc = next_acc
        self.gradient_stages = next_gradient
        self.dem_valid = next_dem_valid
        self.dem_data = next_dem_data
        self.early_valid = next_early_valid
        self.canceller_stages = next_canceller
        self.tree_stages = next_tree
        self.channel_stages = next_channel
        self.input_stage = next_input
        self.cycles += 1
        return outputs

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle(0, False, 0, False)

    # Memory test state as held after an edge
    def mbist_busy_after(self, edge):
        return self.mbist_start is not None and self.mbist_start <= edge < self.mbist_end

    def mbist_status_after(self, edge):
        return MBIST_BUSY if self.mbist_busy_after(edge) else self.mbist_status

    def mbist_result_after(self, edge, channel):
        return 0 if self.mbist_busy_after(edge) else self.mbist_results[channel]

    # Start at the access edge S, with the SRAM contents undefined until the end
    def mbist_begin(self):
        self.mbist_start = self.cycles
        self.mbist_end = self.cycles + mbist_cycles(self.channels)
        self.mbist_final = mbist_run(self.channels, self.mbist_control)
        self.mbist_status = 0
        self.mbist_results = [0] * self.channels
        for path in self.paths:
            path.sram = [None] * SRAM_ENTRIES

    # Results and SRAM contents at the done edge E, before the SRAM reads of that edge
    def mbist_finish(self):
        results, contents = self.mbist_final
        for path, memory in zip(self.paths, contents):
            path.sram = list(memory)
        self.mbist_results = list(results)
        self.mbist_status = mbist_status(results)
        self.mbist_final = None

    # Register port, acting at the edge between two cycle() calls
    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        busy = self.mbist_busy_after(self.cycles - 1)
        if address == ADDR_MBIST_CONTROL:
            if not busy:
                self.mbist_control = data & MBIST_CONTROL_FIELDS
                if data & MBIST_START:
                    self.mbist_begin()
        elif address == ADDR_POINTING:
            self.pointing = data & 0xFF
        elif address == ADDR_STEP:
            self.step = data & 0xF
        elif address == ADDR_CONTROL:
            self.freeze = bool(data & 1)
            if data & 2:
                self.restart = True
        elif address == ADDR_AMPLITUDE:
            self.amplitude = data & 0xFFF
        elif address == ADDR_LOAD_LOW:
            self.staging[0] = data
        elif address == ADDR_LOAD_HIGH:
            self.staging[1] = data
        elif address == ADDR_LOAD_COMMIT:
            channel = (data >> 8) & 0xF
            if channel < self.channels and not busy:
                if None in self.staging:
                    word = None
                else:
                    word = self.staging[0] | (self.staging[1] << 32)
                self.load = (channel, data & 0xFF, word)

    def read(self, address):
        address &= 0xFFF
        if address == ADDR_ID:
            return (ID_MAGIC << 16) | (self.channels << 8) | REVISION
        if address == ADDR_POINTING:
            return self.pointing
        if address == ADDR_STEP:
            return self.step
        if address == ADDR_CONTROL:
            return int(self.freeze)
        if address == ADDR_AMPLITUDE:
            return self.amplitude
        if address == ADDR_LOAD_LOW:
            return self.staging[0]
        if address == ADDR_LOAD_HIGH:
            return self.staging[1]
        if ADDR_COEF <= address < ADDR_COEF + 4:
            re, im = self.coef_held[address - ADDR_COEF]
            return ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        if ADDR_ACC <= address < ADDR_ACC + 8:
            index = address - ADDR_ACC
            return self.acc_held[index // 2][index % 2] & 0xFFFFFFFF
        if address == ADDR_MBIST_CONTROL:
            return self.mbist_control
        if address == ADDR_MBIST_STATUS:
            return self.mbist_status_after(self.cycles - 1)
        if ADDR_MBIST_RESULT <= address < ADDR_MBIST_RESULT + self.channels:
            return self.mbist_result_after(self.cycles - 1, address - ADDR_MBIST_RESULT)
        return 0

    # A sequence of transfers (kind, address, data), one access every gap cycles.
    # A wait (TRANSFER_WAIT, 0, cycles) adds that many clk_smp cycles before the
    # next access. Returns the read data, None for a write or a wait.
    def transfers(self, sequence, gap=TRANSFER_GAP):
        if gap < MIN_TRANSFER_GAP:
            raise ValueError("accesses are at least %d clk_smp cycles apart" % MIN_TRANSFER_GAP)
        results = []
        for kind, address, data in sequence:
            if kind == TRANSFER_WAIT:
                if data < 0:
                    raise ValueError("a wait of %d cycles" % data)
                self.idle(data)
                results.append(None)
                continue
            if kind == TRANSFER_WRITE:
                self.write(address, data)
                results.append(None)
            elif kind == TRANSFER_READ:
                value = self.read(address)
                if value is None:
                    raise ModelError("read of 0x%03x before it was written" % (address & 0xFFF))
                results.append(value)
            else:
                raise ValueError("unknown transfer kind %r" % (kind,))
            self.idle(gap)
        return results

    # State the register port has set, SRAM entries written so far included
    def register_state(self):
        return RegisterState(self)
