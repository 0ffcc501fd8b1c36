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

# Register port transfers
# Two accesses are at least MIN_TRANSFER_GAP clk_smp edges apart, because each
# passes the request and the acknowledge synchronizers in both directions.
TRANSFER_WRITE = 1
TRANSFER_READ = 2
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


class RegisterState:
    __slots__ = ("pointing", "step", "freeze", "amplitude", "staging", "sram", "coef", "acc")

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
        self.reset_sample()

    # Sample domain reset
    def reset_sample(self):
        self.pointing = 0
        self.step = RESET_STEP
        self.freeze = bool(RESET_CONTROL & 1)
        self.amplitude = 0
        self.restart = False
        self.load = None
        self.step_line = [RESET_STEP] * (STEP_DELAY - 1)
        self.amplitude_line = [0] * (AMPLITUDE_DELAY - 1)
        self.freeze_line = [self.freeze] * (FREEZE_DELAY - 1)
        for path in self.paths:
            path.address = 0
            path.write = False
            path.hold = False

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

    # Register port, acting at the edge between two cycle() calls
    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == ADDR_POINTING:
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
            if channel < self.channels:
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
        return 0

    # A sequence of transfers (kind, address, data), one access every gap cycles.
    # Returns the read data, None for a write.
    def transfers(self, sequence, gap=TRANSFER_GAP):
        if gap < MIN_TRANSFER_GAP:
            raise ValueError("accesses are at least %d clk_smp cycles apart" % MIN_TRANSFER_GAP)
        results = []
        for kind, address, data in sequence:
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
