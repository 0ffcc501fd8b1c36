# XPIC reference model tests

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xpic_model as xm

UNIT = (64, 0)
ZERO = (0, 0)
ONE_CHANNEL = xm.pack_weights(UNIT, ZERO, ZERO, UNIT)
NO_WEIGHTS = xm.pack_weights(ZERO, ZERO, ZERO, ZERO)


def load_entry(model, channel, entry, word):
    model.write(xm.ADDR_LOAD_LOW, word & 0xFFFFFFFF)
    model.idle(4)
    model.write(xm.ADDR_LOAD_HIGH, word >> 32)
    model.idle(4)
    model.write(xm.ADDR_LOAD_COMMIT, (channel << 8) | entry)
    model.idle(8)


def setup(model, words, entry=0, step=None, amplitude=None, freeze=None):
    for channel, word in enumerate(words):
        load_entry(model, channel, entry, word)
    model.write(xm.ADDR_POINTING, entry)
    model.idle(8)
    if step is not None:
        model.write(xm.ADDR_STEP, step)
        model.idle(4)
    if amplitude is not None:
        model.write(xm.ADDR_AMPLITUDE, amplitude & 0xFFF)
        model.idle(4)
    if freeze is not None:
        model.write(xm.ADDR_CONTROL, int(freeze))
        model.idle(4)


def channel_zero_only(model, word):
    return [word] + [NO_WEIGHTS] * (model.channels - 1)


def replicate(model, h, v):
    word = xm.pack_sample(h, v)
    return sum(word << (32 * c) for c in range(model.channels))


def run(model, records):
    return [model.cycle(*record) for record in records]


def acc_read(model, index, part):
    value = model.read(xm.ADDR_ACC + 2 * index + part)
    return xm.signed(value, 32)


# Tie at k = 15
def test_tie_arithmetic():
    assert xm.lms_decrement(1024, 15) == 1
    assert xm.lms_decrement(-1024, 15) == 0
    assert xm.acc_update(1000, 1024, 15) == 999
    assert xm.acc_update(1000, -1024, 15) == 1000
    assert xm.lms_decrement(1023, 15) == 0
    assert xm.lms_decrement(-1025, 15) == -1
    assert xm.lms_decrement(12345, 4) == 12345
    assert xm.lms_decrement(5, 5) == 3
    for step in range(4):
        assert xm.lms_decrement(777, step) == 777


def test_tie_pipeline():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=15, amplitude=0, freeze=False)
    sample = xm.pack_sample((16, 0), (16, 16))
    records = [(sample, True, 0, False)] + [(0, False, 0, False)] * 5
    records += [(0, False, 0, True)] + [(0, False, 0, False)] * 20
    run(model, records)
    # g11 = (1024, 0), g12 = (1024, -1024), g21 = (1024, 1024), g22 = (2048, 0)
    assert acc_read(model, 0, 0) == xm.ACC_ONE - 1
    assert acc_read(model, 0, 1) == 0
    assert acc_read(model, 1, 0) == -1
    assert acc_read(model, 1, 1) == 0
    assert acc_read(model, 2, 0) == -1
    assert acc_read(model, 2, 1) == -1
    assert acc_read(model, 3, 0) == xm.ACC_ONE - 1
    assert acc_read(model, 3, 1) == 0
    assert model.read(xm.ADDR_ACC + 2) == 0xFFFFFFFF
    assert model.read(xm.ADDR_COEF) == 1024


# Narrowing and saturation
def test_saturation_functions():
    assert xm.beam_narrow(8 * 65280) == 32767
    assert xm.beam_narrow(-8 * 65536) == -32768
    assert xm.beam_narrow(4) == 1
    assert xm.beam_narrow(3) == 0
    assert xm.beam_narrow(-4) == 0
    assert xm.beam_narrow(-5) == -1
    assert xm.output_narrow(2047 * (1 << 14) + (1 << 13)) == 2047
    assert xm.output_narrow(-2049 * (1 << 14)) == -2048
    assert xm.coef_narrow((1 << 23) - 1) == 2047
    assert xm.coef_narrow(-(1 << 23)) == -2048
    assert xm.coef_narrow(2047) == 0
    assert xm.coef_narrow(2048) == 1
    assert xm.acc_update((1 << 23) - 10, -(1 << 28), 4) == (1 << 23) - 1
    assert xm.acc_update(-(1 << 23) + 10, 1 << 28, 4) == -(1 << 23)


def test_beam_and_output_saturation():
    # b = CHANNELS * (64770, -254) and CHANNELS * (-65280, 256) before the narrowing
    expected = {
        8: (((32767, -254), (-32768, 256)), ((2047, -16), (-2048, 16))),
        10: (((32767, -317), (-32768, 320)), ((2047, -20), (-2048, 20))),
    }
    for channels, (beams, y_expected) in expected.items():
        model = xm.XpicModel(channels)
        full = xm.pack_weights((127, 127), (127, 127), (-128, -128), (-128, -128))
        setup(model, [full] * channels, freeze=True)
        sample = replicate(model, (127, -128), (127, -128))
        records = [(sample, True, 0, False)] + [(0, False, 0, False)] * 12
        outputs = []
        for cycle, record in enumerate(records):
            outputs.append(model.cycle(*record))
            if cycle == xm.CHANNEL_STAGES + xm.TREE_STAGES - 1:
                assert model.tree_stages[-1].data == beams, (channels, model.tree_stages[-1].data)
        assert outputs[xm.SAMPLE_LATENCY][1]
        y = xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0])
        assert y == y_expected, (channels, y)


def test_acc_and_coef_saturation():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=4, amplitude=2047, freeze=False)
    # y1 small, A p large positive: e1 negative, so C11 climbs
    sample = xm.pack_sample((100, 0), (0, 0))
    records = []
    for i in range(60):
        records.append((sample, True, 0, True))
    records += [(0, False, 0, False)] * 20
    run(model, records)
    assert acc_read(model, 0, 0) == (1 << 23) - 1
    assert model.read(xm.ADDR_COEF) & 0xFFFF == 0x07FF
    # y = 2047/1024 * 800 / 16 exceeds the Q5.7 range only for a large s, so push one
    big = xm.pack_sample((127, 0), (0, 0))
    outputs = run(model, [(sum(big << (32 * c) for c in range(8)), True, 0, False)] + [(0, False, 0, False)] * 12)
    # channel 0 alone carries weight, s1 = 8 * 127 = 1016, y1 = 2047 * 1016 / 2^14
    y1, _ = xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0])
    assert y1[0] == xm.output_narrow(2047 * 1016)

    # Drive C11 to the negative rail with a negative amplitude
    model.write(xm.ADDR_AMPLITUDE, (-2048) & 0xFFF)
    model.idle(4)
    run(model, [(sample, True, 0, True)] * 80 + [(0, False, 0, False)] * 20)
    assert acc_read(model, 0, 0) == -(1 << 23)
    assert model.read(xm.ADDR_COEF) & 0xFFFF == 0xF800
    # The saturated coefficient with a full-scale beam sum saturates y
    weights_full = [xm.pack_weights((127, 0), (127, 0), ZERO, ZERO)] * 8
    for channel, word in enumerate(weights_full):
        load_entry(model, channel, 5, word)
    model.write(xm.ADDR_CONTROL, 1)
    model.write(xm.ADDR_POINTING, 5)
    model.idle(8)
    outputs = run(model, [(replicate(model, (127, 0), (127, 0)), True, 0, False)] + [(0, False, 0, False)] * 12)
    y1, _ = xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0])
    s1 = xm.beam_narrow(8 * 2 * 127 * 127)
    assert s1 == 32258
    assert xm.output_narrow(-2048 * s1) == -2048
    assert y1[0] == -2048


# Latencies
def test_sample_latency_and_early_valid():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL))
    sample = xm.pack_sample((20, -30), (40, 50))
    records = [(0, False, 0, False)] * 3 + [(sample, True, 0, False)] + [(0, False, 0, False)] * 20
    outputs = run(model, records)
    valid_cycles = [i for i, out in enumerate(outputs) if out[1]]
    early_cycles = [i for i, out in enumerate(outputs) if out[2]]
    assert valid_cycles == [3 + xm.SAMPLE_LATENCY]
    assert early_cycles == [3 + xm.SAMPLE_LATENCY - xm.EARLY_LEAD]
    for i, out in enumerate(outputs):
        expected = 0 if i <= 3 + xm.SAMPLE_LATENCY - 1 else xm.pack_output(((10, -15), (20, 25)))
        assert out[0] == expected, (i, hex(out[0]))


def test_output_holds_between_samples():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL))
    first = xm.pack_sample((20, 0), (0, 0))
    second = xm.pack_sample((40, 0), (0, 0))
    records = [(first, True, 0, False), (0, False, 0, False), (0, False, 0, False),
               (second, True, 0, False)] + [(0, False, 0, False)] * 14
    outputs = run(model, records)
    data = [out[0] for out in outputs]
    latency = xm.SAMPLE_LATENCY
    assert data[latency] == data[latency + 1] == data[latency + 2] == xm.pack_output(((10, 0), (0, 0)))
    assert data[latency + 3] == data[-1] == xm.pack_output(((20, 0), (0, 0)))
    assert [out[1] for out in outputs].count(True) == 2


def stream_with_one_pilot(pilot_sample):
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=4, amplitude=600, freeze=False)
    samples = [xm.pack_sample((60 + (i % 5), -20), (30, 10 - i % 3)) for i in range(30)]
    records = []
    for cycle in range(30 + 20):
        valid = cycle < 30
        pilot_valid = pilot_sample is not None and cycle == pilot_sample + xm.SAMPLE_LATENCY - xm.PILOT_LEAD
        records.append((samples[cycle] if valid else 0, valid, 0b0101, pilot_valid))
    outputs = run(model, records)
    return [out[0] for out in outputs if out[1]]


def test_lms_loop():
    plain = stream_with_one_pilot(None)
    adapted = stream_with_one_pilot(5)
    assert plain[:5 + xm.LMS_LOOP] == adapted[:5 + xm.LMS_LOOP]
    assert plain[5 + xm.LMS_LOOP] != adapted[5 + xm.LMS_LOOP]


def test_pilot_without_sample_and_freeze():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=4, amplitude=600, freeze=False)
    sample = xm.pack_sample((60, 0), (0, 0))
    lead = xm.SAMPLE_LATENCY - xm.PILOT_LEAD
    records = [(sample, True, 0, False)] + [(0, False, 0, False)] * lead + [(0, False, 0, True)] * 10
    records += [(0, False, 0, False)] * 20
    run(model, records)
    assert acc_read(model, 0, 0) == xm.ACC_ONE
    model.write(xm.ADDR_CONTROL, 1)
    records = [(sample, True, 0, False)] + [(0, False, 0, False)] * (lead - 1) + [(0, False, 0, True)]
    run(model, records + [(0, False, 0, False)] * 20)
    assert acc_read(model, 0, 0) == xm.ACC_ONE
    model.write(xm.ADDR_CONTROL, 0)
    run(model, records + [(0, False, 0, False)] * 20)
    assert acc_read(model, 0, 0) != xm.ACC_ONE


def test_freeze_edge():
    # Freeze written at the edge before a valid update reaches L6 stops it, one edge later does not
    outcomes = []
    for offset in range(-3, 3):
        model = xm.XpicModel(8)
        setup(model, channel_zero_only(model, ONE_CHANNEL), step=4, amplitude=600, freeze=False)
        sample = xm.pack_sample((60, 0), (0, 0))
        lead = xm.SAMPLE_LATENCY - xm.PILOT_LEAD
        records = [(sample, True, 0, False)] + [(0, False, 0, False)] * (lead - 1) + [(0, False, 0, True)]
        records += [(0, False, 0, False)] * 20
        # The update reaches L6 at the edge at the end of cycle 11
        write_after = 11 - xm.FREEZE_DELAY + offset
        for cycle, record in enumerate(records):
            model.cycle(*record)
            if cycle == write_after:
                model.write(xm.ADDR_CONTROL, 1)
        outcomes.append(acc_read(model, 0, 0) == xm.ACC_ONE)
    assert outcomes == [True, True, True, True, False, False], outcomes


def test_restart_edge():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=4, amplitude=600, freeze=False)
    sample = xm.pack_sample((60, 0), (0, 0))
    run(model, [(sample, True, 0, True)] * 20 + [(0, False, 0, False)] * 20)
    assert acc_read(model, 0, 0) != xm.ACC_ONE
    model.write(xm.ADDR_CONTROL, 0x3)
    assert model.read(xm.ADDR_CONTROL) == 1
    model.cycle(0, False, 0, False)
    assert model.acc == xm.IDENTITY
    assert model.coef != tuple((xm.coef_narrow(a), xm.coef_narrow(b)) for a, b in xm.IDENTITY)
    model.idle(2)
    assert model.read(xm.ADDR_COEF) == 1024
    assert model.read(xm.ADDR_COEF + 3) == 1024
    assert model.read(xm.ADDR_ACC) == xm.ACC_ONE


def first_edge_using(address, value):
    # Return the first edge after W whose captured result changes with the new value
    results = []
    for offset in (None, 0, 1, 2, 3, 4):
        model = xm.XpicModel(8)
        setup(model, channel_zero_only(model, ONE_CHANNEL), step=15, amplitude=0, freeze=False)
        sample = xm.pack_sample((60, 0), (0, 0))
        lead = xm.SAMPLE_LATENCY - xm.PILOT_LEAD
        records = [(sample, True, 0, False)] + [(0, False, 0, False)] * (lead - 1) + [(0, False, 0, True)]
        records += [(0, False, 0, False)] * 20
        # The sample's L2 stage loads at the end of cycle 7 and its update reaches L6 at the end of cycle 11
        capture = 7 if address == xm.ADDR_AMPLITUDE else 11
        for cycle, record in enumerate(records):
            model.cycle(*record)
            if offset is not None and cycle == capture - offset:
                model.write(address, value)
        results.append(acc_read(model, 0, 0))
    unwritten = results.pop(0)
    changed = [offset for offset in range(5) if results[offset] != unwritten]
    return min(changed) if changed else None


def test_step_and_amplitude_edges():
    step_edge = first_edge_using(xm.ADDR_STEP, 4)
    amplitude_edge = first_edge_using(xm.ADDR_AMPLITUDE, 1000)
    assert step_edge == xm.STEP_DELAY == 1, step_edge
    assert amplitude_edge == xm.AMPLITUDE_DELAY == 1, amplitude_edge


def test_sample_reset():
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=5, amplitude=300, freeze=False)
    sample = xm.pack_sample((60, 0), (0, 0))
    outputs = run(model, [(sample, True, 0, True)] * 30)
    assert outputs[-1][1] and outputs[-1][0] != 0
    staged = model.read(xm.ADDR_LOAD_LOW)
    model.reset_sample()
    outputs = run(model, [(0, False, 0, False)] * 12)
    assert all(out == (0, False, False) for out in outputs)
    assert model.read(xm.ADDR_STEP) == 15
    assert model.read(xm.ADDR_CONTROL) == 1
    assert model.read(xm.ADDR_AMPLITUDE) == 0
    assert model.read(xm.ADDR_ACC) == xm.ACC_ONE
    assert model.read(xm.ADDR_LOAD_LOW) == staged
    outputs = run(model, [(sample, True, 0, False)] + [(0, False, 0, False)] * 12)
    assert xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0]) == ((30, 0), (0, 0))



def test_sample_reset_weights():
    # POINTING resets to 0 and the SRAMs keep their words, so the first sample after
    # the reset is weighted with entry 0 and not with the entry in use before it
    model = xm.XpicModel(8)
    for channel in range(model.channels):
        load_entry(model, channel, 0, xm.pack_weights((64, 0), ZERO, ZERO, (64, 0)))
        load_entry(model, channel, 2, xm.pack_weights((32, 0), ZERO, ZERO, (32, 0)))
    model.write(xm.ADDR_POINTING, 2)
    model.idle(8)
    sample = replicate(model, (64, 0), (0, 0))
    outputs = run(model, [(sample, True, 0, False)] * 20)
    assert xm.unpack_output(outputs[-1][0])[0][0] == 8 * 16
    model.reset_sample()
    outputs = run(model, [(sample, True, 0, False)] * 20)
    values = [xm.unpack_output(out[0])[0][0] for out in outputs if out[1]]
    assert values == [8 * 32] * (20 - xm.SAMPLE_LATENCY)

# Weight registers
def pointing_switch(write_after, commit, channels=8):
    model = xm.XpicModel(channels)
    first = channel_zero_only(model, xm.pack_weights((64, 0), ZERO, ZERO, (64, 0)))
    second = channel_zero_only(model, xm.pack_weights((32, 0), ZERO, ZERO, (32, 0)))
    for channel in range(channels):
        load_entry(model, channel, 1, first[channel])
        load_entry(model, channel, 2, second[channel])
    model.write(xm.ADDR_POINTING, 1)
    model.idle(8)
    if commit is not None:
        model.write(xm.ADDR_LOAD_LOW, second[0] & 0xFFFFFFFF)
        model.write(xm.ADDR_LOAD_HIGH, second[0] >> 32)
        model.idle(4)
    sample = xm.pack_sample((64, 0), (0, 0))
    outputs = []
    for cycle in range(40):
        outputs.append(model.cycle(sample, cycle < 20, 0, False))
        if cycle == write_after:
            if commit is None:
                model.write(xm.ADDR_POINTING, 2)
            else:
                model.write(xm.ADDR_LOAD_COMMIT, commit)
    return [xm.unpack_output(out[0])[0][0] for out in outputs if out[1]]


def test_pointing_change():
    values = pointing_switch(5, None)
    # Edge W is at the end of cycle 5, the sample of the cycle ending at W + 3 is the first new one
    first_new = 5 + xm.WEIGHT_DELAY
    assert values[:first_new] == [32] * first_new
    assert values[first_new:] == [16] * (20 - first_new)


def test_commit_to_entry_in_use():
    first_new = 5 + xm.COMMIT_DELAY
    for channels in (8, 10):
        values = pointing_switch(5, 1, channels)
        assert values[:first_new] == [32] * first_new
        assert values[first_new:] == [16] * (20 - first_new)
        assert pointing_switch(5, 3, channels) == [32] * 20
        for missing in (channels, 15):
            assert pointing_switch(5, (missing << 8) | 1, channels) == [32] * 20
    assert pointing_switch(5, (9 << 8) | 1) == [32] * 20


def test_undefined_weights():
    model = xm.XpicModel(8)
    try:
        model.cycle(0, True, 0, False)
        model.idle(2)
    except xm.ModelError:
        pass
    else:
        raise AssertionError("undefined weights were used silently")

    # Leave only the last of ten channels unloaded
    model = xm.XpicModel(10)
    for channel in range(9):
        load_entry(model, channel, 0, ONE_CHANNEL)
    model.idle(8)
    try:
        model.cycle(0, True, 0, False)
        model.idle(2)
    except xm.ModelError as error:
        assert "channel 9" in str(error), error
        return
    raise AssertionError("undefined weights of channel 9 were used silently")


# Register map
def test_register_map():
    for channels in (4, 8, 10):
        model = xm.XpicModel(channels)
        assert model.read(xm.ADDR_ID) == 0x58500001 | (channels << 8)
    model = xm.XpicModel(8)
    assert model.read(xm.ADDR_ID) == 0x58500801
    assert model.read(xm.ADDR_POINTING) == 0
    assert model.read(xm.ADDR_STEP) == 15
    assert model.read(xm.ADDR_CONTROL) == 1
    assert model.read(xm.ADDR_AMPLITUDE) == 0
    assert model.read(xm.ADDR_LOAD_COMMIT) == 0
    assert [model.read(xm.ADDR_COEF + i) for i in range(4)] == [1024, 0, 0, 1024]
    assert [model.read(xm.ADDR_ACC + i) for i in range(8)] == [1 << 22, 0, 0, 0, 0, 0, 1 << 22, 0]
    for address in (0x5, 0x6, 0x7, 0xB, 0xF, 0x14, 0x17, 0x20, 0x100, 0xFFF):
        assert model.read(address) == 0, hex(address)
    model.write(xm.ADDR_ID, 0)
    assert model.read(xm.ADDR_ID) == 0x58500801
    model.write(xm.ADDR_POINTING, 0x1AB)
    model.write(xm.ADDR_STEP, 0x37)
    model.write(xm.ADDR_CONTROL, 0xFE)
    model.write(xm.ADDR_AMPLITUDE, 0xF800)
    model.write(xm.ADDR_LOAD_LOW, 0x89ABCDEF)
    model.write(xm.ADDR_LOAD_HIGH, 0x01234567)
    assert model.read(xm.ADDR_POINTING) == 0xAB
    assert model.read(xm.ADDR_STEP) == 0x7
    assert model.read(xm.ADDR_CONTROL) == 0
    assert model.read(xm.ADDR_AMPLITUDE) == 0x800
    assert model.read(xm.ADDR_LOAD_LOW) == 0x89ABCDEF
    assert model.read(xm.ADDR_LOAD_HIGH) == 0x01234567
    model.write(xm.ADDR_COEF, 0x12345678)
    assert model.read(xm.ADDR_COEF) == 1024
    # A commit to a missing channel writes nothing
    small = xm.XpicModel(4)
    small.write(xm.ADDR_LOAD_LOW, 1)
    small.write(xm.ADDR_LOAD_HIGH, 2)
    small.write(xm.ADDR_LOAD_COMMIT, (4 << 8) | 7)
    small.idle(6)
    assert all(path.sram[7] is None for path in small.paths)
    small.write(xm.ADDR_LOAD_COMMIT, (3 << 8) | 7)
    small.idle(6)
    assert small.paths[3].sram[7] == 0x0000000200000001
    large = xm.XpicModel(10)
    assert large.read(xm.ADDR_ID) == 0x58500A01
    large.write(xm.ADDR_LOAD_LOW, 3)
    large.write(xm.ADDR_LOAD_HIGH, 4)
    for channel in (10, 15):
        large.write(xm.ADDR_LOAD_COMMIT, (channel << 8) | 9)
        large.idle(6)
    assert all(path.sram[9] is None for path in large.paths)
    large.write(xm.ADDR_LOAD_COMMIT, (9 << 8) | 9)
    large.idle(6)
    assert large.paths[9].sram[9] == 0x0000000400000003
    assert all(path.sram[9] is None for path in large.paths[:9])
    assert xm.XpicModel().channels == 10


def test_sign_extension():
    model = xm.XpicModel(8)
    model.acc = ((-5, 3), ((1 << 23) - 1, -(1 << 23)), (0, 0), (xm.ACC_ONE, 0))
    model.coef = ((-1, 5), (2047, -2048), (0, 0), (1024, 0))
    model.idle(1)
    assert model.read(xm.ADDR_ACC) == 0xFFFFFFFB
    assert model.read(xm.ADDR_ACC + 1) == 3
    assert model.read(xm.ADDR_ACC + 2) == 0x007FFFFF
    assert model.read(xm.ADDR_ACC + 3) == 0xFF800000
    assert model.read(xm.ADDR_COEF) == 0x0005FFFF
    assert model.read(xm.ADDR_COEF + 1) == 0xF80007FF


def test_channel_count():
    for channels in (4, 10):
        model = xm.XpicModel(channels)
        words = [xm.pack_weights((127, 0), ZERO, ZERO, (127, 0))] * channels
        setup(model, words, freeze=True)
        sample = replicate(model, (127, 0), (0, 0))
        outputs = run(model, [(sample, True, 0, False)] + [(0, False, 0, False)] * 12)
        y1, _ = xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0])
        s1 = xm.beam_narrow(channels * 127 * 127)
        assert y1[0] == xm.output_narrow(1024 * s1)
    for channels in (3, 11):
        try:
            xm.XpicModel(channels)
        except ValueError:
            continue
        raise AssertionError("CHANNELS %d accepted" % channels)


# Register port transfers
def write(address, data):
    return (xm.TRANSFER_WRITE, address, data)


def read(address):
    return (xm.TRANSFER_READ, address, 0)


def test_transfer_reset_values():
    model = xm.XpicModel(10)
    addresses = [xm.ADDR_ID, xm.ADDR_POINTING, xm.ADDR_STEP, xm.ADDR_CONTROL, xm.ADDR_AMPLITUDE,
                 xm.ADDR_LOAD_COMMIT] + list(range(xm.ADDR_COEF, xm.ADDR_COEF + 4)) \
        + list(range(xm.ADDR_ACC, xm.ADDR_ACC + 8))
    values = model.transfers([read(address) for address in addresses])
    assert values == [0x58500A01, 0, 15, 1, 0, 0, 0x400, 0, 0, 0x400,
                      0x400000, 0, 0, 0, 0, 0, 0x400000, 0], [hex(v) for v in values]


def test_transfer_fields():
    model = xm.XpicModel(8)
    sequence = []
    for address in (xm.ADDR_POINTING, xm.ADDR_STEP, xm.ADDR_CONTROL, xm.ADDR_AMPLITUDE,
                    xm.ADDR_LOAD_LOW, xm.ADDR_LOAD_HIGH):
        sequence += [write(address, 0xFFFFFFFF), read(address), write(address, 0xAAAAAAAA), read(address)]
    values = model.transfers(sequence)[1::2]
    assert values == [0xFF, 0xAA, 0xF, 0xA, 1, 0, 0xFFF, 0xAAA,
                      0xFFFFFFFF, 0xAAAAAAAA, 0xFFFFFFFF, 0xAAAAAAAA], [hex(v) for v in values]
    state = model.register_state()
    assert (state.pointing, state.step, state.freeze, state.amplitude) == (0xAA, 0xA, False, 0xAAA)
    assert state.staging == (0xAAAAAAAA, 0xAAAAAAAA)

    # STEP reads back as written below 4, and restart reads 0 and leaves freeze as written
    values = model.transfers([write(xm.ADDR_STEP, 2), read(xm.ADDR_STEP),
                              write(xm.ADDR_CONTROL, 3), read(xm.ADDR_CONTROL),
                              write(xm.ADDR_CONTROL, 2), read(xm.ADDR_CONTROL)])
    assert values[1::2] == [2, 1, 0]


def test_transfer_unmapped_and_read_only():
    model = xm.XpicModel(8)
    model.transfers([write(xm.ADDR_LOAD_LOW, 0x0BADCAFE), write(xm.ADDR_LOAD_HIGH, 0xFEEDF00D)])
    before = model.transfers([read(address) for address in range(0x20)])
    sequence = [write(address, 0x12345678) for address in (0x000, 0x005, 0x00B, 0x014, 0x017, 0x020,
                                                          0x401, 0x811, 0xFFF)]
    sequence += [write(address, 0x00FFFFFF) for address in range(xm.ADDR_COEF, xm.ADDR_ACC + 8)]
    model.transfers(sequence)
    after = model.transfers([read(address) for address in range(0x20)])
    assert after == before
    assert model.transfers([read(0x005), read(0x401), read(0xFFF)]) == [0, 0, 0]


def test_transfer_loads():
    model = xm.XpicModel(10)
    first = xm.pack_weights((10, -20), (30, -40), (50, -60), (1, 2))
    second = xm.pack_weights((-5, 6), (-7, 8), (-9, 10), (-11, 12))
    sequence = [write(xm.ADDR_LOAD_LOW, first & 0xFFFFFFFF), write(xm.ADDR_LOAD_HIGH, first >> 32)]
    sequence += [write(xm.ADDR_LOAD_COMMIT, (channel << 8) | 0x40) for channel in range(10)]
    sequence += [write(xm.ADDR_LOAD_LOW, second & 0xFFFFFFFF), write(xm.ADDR_LOAD_HIGH, second >> 32)]
    sequence += [write(xm.ADDR_LOAD_COMMIT, (channel << 8) | 0x40) for channel in range(10, 16)]
    sequence += [write(xm.ADDR_LOAD_COMMIT, 0xFFFFF3FF), read(xm.ADDR_LOAD_LOW), read(xm.ADDR_LOAD_HIGH),
                 read(xm.ADDR_LOAD_COMMIT)]
    values = model.transfers(sequence)
    assert values[-3:] == [second & 0xFFFFFFFF, second >> 32, 0]
    state = model.register_state()
    for channel in range(10):
        expected = {0x40: first}
        if channel == 3:
            expected[0xFF] = second
        assert state.sram[channel] == expected, (channel, state.sram[channel])


def test_transfer_limits():
    model = xm.XpicModel(8)
    for sequence, gap, error in (([read(xm.ADDR_ID)], xm.MIN_TRANSFER_GAP - 1, ValueError),
                                 ([read(xm.ADDR_LOAD_LOW)], xm.TRANSFER_GAP, xm.ModelError),
                                 ([(4, xm.ADDR_ID, 0)], xm.TRANSFER_GAP, ValueError),
                                 ([(xm.TRANSFER_WAIT, 0, -1)], xm.TRANSFER_GAP, ValueError)):
        try:
            model.transfers(sequence, gap)
        except error:
            continue
        raise AssertionError("%r with gap %d was accepted" % (sequence, gap))


def test_transfer_coefficients():
    # A restart through the port brings adapted coefficients back to the identity
    model = xm.XpicModel(8)
    setup(model, channel_zero_only(model, ONE_CHANNEL), step=4, amplitude=600, freeze=False)
    sample = xm.pack_sample((60, 0), (0, 0))
    run(model, [(sample, True, 0, True)] * 20 + [(0, False, 0, False)] * 12)
    adapted = model.transfers([read(xm.ADDR_COEF), read(xm.ADDR_ACC)])
    assert adapted[0] != 0x400 and adapted[1] != xm.ACC_ONE
    state = model.register_state()
    assert adapted == [(state.coef[0][1] & 0xFFFF) << 16 | (state.coef[0][0] & 0xFFFF), state.acc[0][0] & 0xFFFFFFFF]
    values = model.transfers([write(xm.ADDR_CONTROL, 3), read(xm.ADDR_COEF), read(xm.ADDR_ACC)])
    assert values[1:] == [0x400, xm.ACC_ONE]


# Memory test
MBIST_CHANNEL = 3
MBIST_ENTRY = 0x5A
MBIST_BIT = 17
INJECT = (MBIST_BIT << 24) | (MBIST_ENTRY << 16) | (MBIST_CHANNEL << 12) | 0x100


class FaultyMemory:

    def __init__(self, read_fault=None, write_alias=None):
        self.words = [0x0123456789ABCDEF] * xm.SRAM_ENTRIES
        self.read_fault = read_fault
        self.write_alias = write_alias or {}

    def __getitem__(self, entry):
        word = self.words[entry]
        return word if self.read_fault is None else self.read_fault(entry, word)

    def __setitem__(self, entry, word):
        self.words[self.write_alias.get(entry, entry)] = word


def test_mbist_algorithm():
    operations = list(xm.march_operations())
    assert len(operations) == xm.MBIST_OPERATIONS == 17920
    assert xm.mbist_cycles(10) == 17937
    assert xm.mbist_cycles(4) == 17931
    words = [xm.background_word(b) for b in xm.MBIST_BACKGROUNDS]
    assert words == [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
                     0xFFFF0000FFFF0000, 0xFFFFFFFF00000000, 0], [hex(w) for w in words]
    per_background = 2560
    assert operations[0] == (1, True, False, 0)
    assert operations[255] == (1, True, False, 255)
    assert operations[256:258] == [(1, False, False, 0), (1, True, True, 0)]
    assert operations[256 + 2 * 512] == (1, False, False, 255)
    assert operations[256 + 3 * 512 + 1] == (1, True, False, 255)
    assert operations[per_background - 1] == (1, False, False, 255)
    assert operations[6 * per_background] == (0, True, False, 0)
    assert operations[-1] == (0, False, False, 255)

    # Good memory ends with every word at zero
    memory = [None] * xm.SRAM_ENTRIES
    assert xm.march(memory) == 0
    assert memory == [0] * xm.SRAM_ENTRIES


def test_mbist_detects_faults():
    # Bit 5 of entry 37 stuck at 1: first seen at M2 of background 1, expecting 0
    stuck = FaultyMemory(lambda entry, word: word | (1 << 5) if entry == 37 else word)
    assert xm.march(stuck) == 1 | (37 << 8) | (5 << 16)

    # Bit 0 of entry 200 stuck at 0: D_1 has bit 0 at 0, ~D_1 at 1, so M2 of background 1 fails
    low = FaultyMemory(lambda entry, word: word & ~1 if entry == 200 else word)
    assert xm.march(low) == 1 | (200 << 8)

    # Writes to entry 11 land in entry 10: the read of 10 in M1 finds ~D written through 11
    alias = FaultyMemory(write_alias={11: 10})
    result = alias.words
    outcome = xm.march(alias)
    assert outcome & 1 and (outcome >> 8) & 0xFF in (10, 11), hex(outcome)
    assert result[11] == 0x0123456789ABCDEF

    # Bit 9 follows bit 8 on every write: only backgrounds that set the two apart see it
    def short(entry, word):
        return word & ~(1 << 9) | ((word >> 8) & 1) << 9
    coupled = FaultyMemory(short)
    outcome = xm.march(coupled)
    assert outcome == 1 | (0 << 8) | (9 << 16), hex(outcome)

    # A flip makes a good memory fail at the chosen entry and bit
    memory = [None] * xm.SRAM_ENTRIES
    assert xm.march(memory, 0xFF, 63) == 1 | (0xFF << 8) | (63 << 16)
    assert memory == [0] * xm.SRAM_ENTRIES


def test_mbist_outcome():
    for channels in (4, 8, 10):
        status, results, cycles = xm.mbist_outcome(channels)
        assert status == xm.MBIST_DONE | xm.MBIST_PASS
        assert results == [0] * channels
        assert cycles == 17922 + channels + 5
    status, results, _ = xm.mbist_outcome(10, INJECT)
    assert status == xm.MBIST_DONE | (1 << (16 + MBIST_CHANNEL)), hex(status)
    assert results[MBIST_CHANNEL] == 0x115A01
    assert results[:MBIST_CHANNEL] + results[MBIST_CHANNEL + 1:] == [0] * 9

    # Inject enable clear, or a channel beyond the last, passes
    assert xm.mbist_outcome(10, INJECT & ~0x100)[0] == 0x6
    for channels, channel in ((10, 10), (10, 15), (8, 8), (4, 9)):
        control = INJECT & ~0xF000 | (channel << 12)
        assert xm.mbist_outcome(channels, control)[:2] == (0x6, [0] * channels), (channels, channel)
    control = INJECT & ~0xF000 | (9 << 12)
    assert xm.mbist_outcome(10, control)[0] == 0x2 | (1 << 25)


# Addresses that the register checks of release 1.5 expect to be unmapped
RELEASE_UNMAPPED = (0x005, 0x006, 0x007, 0x00B, 0x00C, 0x00F, 0x014, 0x017, 0x020, 0x021, 0x040,
                    0x041, 0x081, 0x100, 0x101, 0x201, 0x401, 0x410, 0x7FF, 0x801, 0x802, 0x804,
                    0x808, 0x818, 0xFFF)


def test_mbist_register_addresses():
    assert (xm.ADDR_MBIST_CONTROL, xm.ADDR_MBIST_STATUS, xm.ADDR_MBIST_RESULT) == (0x030, 0x031, 0x050)

    # Every unmapped address of release 1.5 reads 0 and ignores writes, a start included
    model = xm.XpicModel(10)
    for address in RELEASE_UNMAPPED:
        model.write(address, 0xFFFFFFFF)
        model.idle(6)
        assert model.read(address) == 0, hex(address)
    assert model.mbist_start is None
    assert model.read(xm.ADDR_MBIST_CONTROL) == 0

    # The memory test answers at its own addresses only
    model.write(0x030, INJECT)
    model.idle(6)
    mapped = {0x030: INJECT}
    for address in range(0x022, 0x070):
        assert model.read(address) == mapped.get(address, 0), hex(address)
    model.write(0x030, INJECT | 0x1)
    model.idle(xm.mbist_cycles(10) + 1)
    mapped[0x031] = 0x2 | (1 << (16 + MBIST_CHANNEL))
    mapped[0x050 + MBIST_CHANNEL] = 0x115A01
    for address in range(0x022, 0x070):
        assert model.read(address) == mapped.get(address, 0), hex(address)
    for address in RELEASE_UNMAPPED:
        assert model.read(address) == 0, hex(address)


def loaded_model(channels=10, entry=4):
    model = xm.XpicModel(channels)
    setup(model, channel_zero_only(model, ONE_CHANNEL), entry=entry, freeze=True)
    model.idle(20)
    return model


def test_mbist_run_at_the_ports():
    model = loaded_model()
    sample = xm.pack_sample((64, 0), (0, 0))
    before = run(model, [(sample, True, 0, False)] * 20)
    assert xm.unpack_output(before[-1][0]) == ((32, 0), (0, 0))

    # The start is performed at the edge ending the last cycle run
    start = model.cycles
    model.write(xm.ADDR_MBIST_CONTROL, 0x1)
    cycles = xm.mbist_cycles(10)
    outputs = run(model, [(sample, True, 0, False)] * (cycles + 30))
    valid = [index for index, out in enumerate(outputs) if out[1]]
    early = [index for index, out in enumerate(outputs) if out[2]]

    # The sample captured at S still passes, those of S + 1 to E do not
    latency = xm.SAMPLE_LATENCY
    lead = latency - xm.EARLY_LEAD
    assert valid[:latency + 1] == list(range(latency)) + [cycles + latency]
    assert len(valid) == len(outputs) - cycles
    assert early[:lead + 1] == list(range(lead)) + [cycles + lead]
    held = [out[0] for out in outputs[latency:cycles + latency]]
    assert held == [before[-1][0]] * cycles

    # Weights of zero after a passing run
    assert all(outputs[index][0] == 0 for index in valid[latency:])
    state = model.register_state()
    assert state.sram == tuple({entry: 0 for entry in range(xm.SRAM_ENTRIES)} for _ in range(10))
    assert state.mbist_status == 0x6 and state.mbist_results == (0,) * 10
    assert model.mbist_start == start


def test_mbist_status_edges():
    model = loaded_model()
    model.write(xm.ADDR_MBIST_CONTROL, INJECT | 0x1)
    assert model.read(xm.ADDR_MBIST_CONTROL) == INJECT
    cycles = xm.mbist_cycles(10)
    model.idle(1)
    assert model.read(xm.ADDR_MBIST_STATUS) == 0x1
    assert [model.read(xm.ADDR_MBIST_RESULT + c) for c in range(10)] == [0] * 10
    model.idle(cycles - 1)
    # A read at E still sees busy, one at E + 1 sees the results
    assert model.read(xm.ADDR_MBIST_STATUS) == 0x1
    assert model.read(xm.ADDR_MBIST_RESULT + MBIST_CHANNEL) == 0
    model.idle(1)
    assert model.read(xm.ADDR_MBIST_STATUS) == 0x2 | (1 << (16 + MBIST_CHANNEL))
    assert model.read(xm.ADDR_MBIST_RESULT + MBIST_CHANNEL) == 0x115A01
    assert model.read(xm.ADDR_MBIST_RESULT + 10) == 0
    assert model.read(xm.ADDR_MBIST_CONTROL) == INJECT

    # A second run clears the results at its start and passes without inject
    model.idle(10)
    model.write(xm.ADDR_MBIST_CONTROL, 0xFFFFFFFE & ~0x100)
    assert model.read(xm.ADDR_MBIST_CONTROL) == 0x3FFFF000
    assert model.read(xm.ADDR_MBIST_STATUS) == 0x2 | (1 << (16 + MBIST_CHANNEL))
    model.idle(10)
    model.write(xm.ADDR_MBIST_CONTROL, 0xFFFFFFFF & ~0x100)
    model.idle(cycles + 1)
    assert model.read(xm.ADDR_MBIST_STATUS) == 0x6
    assert model.read(xm.ADDR_MBIST_RESULT + MBIST_CHANNEL) == 0


def test_mbist_requests_during_run():
    model = loaded_model(entry=4)
    cycles = xm.mbist_cycles(10)
    word = xm.pack_weights((100, 0), ZERO, ZERO, (100, 0))
    model.write(xm.ADDR_MBIST_CONTROL, 0x1)
    model.idle(100)

    # Second start and field writes change nothing
    model.write(xm.ADDR_MBIST_CONTROL, INJECT | 0x1)
    assert model.read(xm.ADDR_MBIST_CONTROL) == 0
    end = model.mbist_end

    # Staging acts, the commit is dropped, pointing acts
    model.write(xm.ADDR_LOAD_LOW, word & 0xFFFFFFFF)
    model.idle(6)
    model.write(xm.ADDR_LOAD_HIGH, word >> 32)
    model.idle(6)
    model.write(xm.ADDR_LOAD_COMMIT, 7)
    model.idle(6)
    model.write(xm.ADDR_POINTING, 7)
    model.idle(6)
    assert model.read(xm.ADDR_LOAD_LOW) == word & 0xFFFFFFFF
    assert model.read(xm.ADDR_POINTING) == 7

    # Restart reloads the identity during the run
    model.write(xm.ADDR_CONTROL, 0x3)
    model.idle(6)
    assert model.read(xm.ADDR_ACC) == xm.ACC_ONE
    assert model.read(xm.ADDR_CONTROL) == 1

    # A commit at E is dropped, one six edges later lands
    model.idle(end - model.cycles)
    model.write(xm.ADDR_LOAD_COMMIT, 6)
    model.idle(6)
    model.write(xm.ADDR_LOAD_COMMIT, 7)
    model.idle(8)
    assert model.mbist_end == end
    state = model.register_state()
    assert state.sram[0][6] == 0 and state.sram[0][7] == word
    assert state.mbist_status == 0x6
    sample = xm.pack_sample((64, 0), (0, 0))
    outputs = run(model, [(sample, True, 0, False)] + [(0, False, 0, False)] * 12)
    assert xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0]) == ((50, 0), (0, 0))


def test_mbist_commit_edges():
    # A commit is dropped at E and lands at E + 1
    word = xm.pack_weights((100, 0), ZERO, ZERO, (100, 0))
    landed = []
    for offset in (0, 1):
        model = loaded_model()
        model.write(xm.ADDR_LOAD_LOW, word & 0xFFFFFFFF)
        model.write(xm.ADDR_LOAD_HIGH, word >> 32)
        model.idle(6)
        model.write(xm.ADDR_MBIST_CONTROL, 0x1)
        model.idle(model.mbist_end + offset - model.cycles)
        model.write(xm.ADDR_LOAD_COMMIT, 9)
        model.idle(8)
        landed.append(model.register_state().sram[0][9])
    assert landed == [0, word], landed


def test_mbist_reset():
    # rst_smp_n in mid-run stops it and leaves the SRAM undefined
    model = loaded_model()
    model.write(xm.ADDR_MBIST_CONTROL, INJECT | 0x1)
    model.idle(5000)
    model.reset_sample()
    assert model.read(xm.ADDR_MBIST_CONTROL) == 0
    assert model.read(xm.ADDR_MBIST_STATUS) == 0
    assert model.register_state().sram == ({},) * 10
    model.idle(xm.mbist_cycles(10))
    assert model.read(xm.ADDR_MBIST_STATUS) == 0
    try:
        model.cycle(0, True, 0, False)
        model.idle(2)
    except xm.ModelError:
        pass
    else:
        raise AssertionError("a reset in mid-run left the weights defined")

    # After a finished run a reset clears the results and keeps the words
    model = loaded_model()
    model.write(xm.ADDR_MBIST_CONTROL, INJECT | 0x1)
    model.idle(xm.mbist_cycles(10) + 1)
    assert model.read(xm.ADDR_MBIST_STATUS) != 0
    model.reset_sample()
    assert model.read(xm.ADDR_MBIST_STATUS) == 0
    assert model.read(xm.ADDR_MBIST_RESULT + MBIST_CHANNEL) == 0
    assert model.register_state().sram[5] == {entry: 0 for entry in range(xm.SRAM_ENTRIES)}
    outputs = run(model, [(replicate(model, (64, 0), (0, 0)), True, 0, False)] + [(0, False, 0, False)] * 12)
    assert xm.unpack_output(outputs[xm.SAMPLE_LATENCY][0]) == ((0, 0), (0, 0))


def test_mbist_transfers():
    # Start, poll, read the results and reload the weights, as a test program does
    model = xm.XpicModel(10)
    cycles = xm.mbist_cycles(10)
    polls = 5
    sequence = [write(xm.ADDR_MBIST_CONTROL, INJECT | 0x1)] + [read(xm.ADDR_MBIST_STATUS)] * polls
    sequence += [(xm.TRANSFER_WAIT, 0, cycles + 1 - (polls + 1) * xm.TRANSFER_GAP)]
    sequence += [read(xm.ADDR_MBIST_STATUS)] + [read(xm.ADDR_MBIST_RESULT + c) for c in range(11)]
    sequence += [write(xm.ADDR_LOAD_LOW, ONE_CHANNEL & 0xFFFFFFFF), write(xm.ADDR_LOAD_HIGH, ONE_CHANNEL >> 32),
                 write(xm.ADDR_LOAD_COMMIT, 0x0000)]
    values = model.transfers(sequence)
    assert values[1:polls + 1] == [0x1] * polls
    assert values[polls + 1] is None
    assert values[polls + 2] == 0x2 | (1 << (16 + MBIST_CHANNEL))
    assert values[polls + 3:polls + 14] == [0x115A01 if c == MBIST_CHANNEL else 0 for c in range(11)]
    state = model.register_state()
    assert state.sram[0][0] == ONE_CHANNEL and state.sram[1][0] == 0
    assert state.mbist_control == INJECT and state.mbist_results[MBIST_CHANNEL] == 0x115A01

    # A read at E still finds the run busy
    model = xm.XpicModel(10)
    sequence = [write(xm.ADDR_MBIST_CONTROL, 0x1), (xm.TRANSFER_WAIT, 0, cycles - xm.TRANSFER_GAP),
                read(xm.ADDR_MBIST_STATUS), read(xm.ADDR_MBIST_STATUS)]
    assert model.transfers(sequence)[2:] == [0x1, 0x6]


# Convergence from identity
def quantize(value):
    return max(-128, min(127, int(math.floor(value * 128 + 0.5))))


def test_convergence():
    for channels in (8, 10):
        converge(channels)


def converge(channels):
    rng = random.Random(7)
    depolarization = [[1.0, 0.3 * cmath.exp(0.7j)], [0.25 * cmath.exp(-1.1j), 0.9 * cmath.exp(0.2j)]]
    gain, level, amplitude = 0.35, 0.35, 96
    model = xm.XpicModel(channels)
    phases = [rng.uniform(-math.pi, math.pi) for _ in range(channels)]
    words = []
    effective = [[0j, 0j], [0j, 0j]]
    for phase in phases:
        w = [[gain * cmath.exp(-1j * phase) * depolarization[i][j] for j in range(2)] for i in range(2)]
        q = [[complex(quantize(w[i][j].real), quantize(w[i][j].imag)) for j in range(2)] for i in range(2)]
        for i in range(2):
            for j in range(2):
                effective[i][j] += q[i][j] / 128 * cmath.exp(1j * phase)
        words.append(xm.pack_weights(*[(int(q[i][j].real), int(q[i][j].imag)) for i in range(2) for j in range(2)]))
    setup(model, words, step=7, amplitude=amplitude, freeze=False)

    count = 3000
    lead = xm.SAMPLE_LATENCY - xm.PILOT_LEAD
    symbols = [rng.randrange(16) for _ in range(count)]
    records = []
    for cycle in range(count + 20):
        word = 0
        if cycle < count:
            bits = symbols[cycle]
            x = [complex(1 - 2 * (bits & 1), 1 - 2 * ((bits >> 1) & 1)),
                 complex(1 - 2 * ((bits >> 2) & 1), 1 - 2 * ((bits >> 3) & 1))]
            for channel, phase in enumerate(phases):
                h = level * cmath.exp(1j * phase) * x[0] + complex(rng.gauss(0, 0.01), rng.gauss(0, 0.01))
                v = level * cmath.exp(1j * phase) * x[1] + complex(rng.gauss(0, 0.01), rng.gauss(0, 0.01))
                word |= xm.pack_sample((quantize(h.real), quantize(h.imag)),
                                       (quantize(v.real), quantize(v.imag))) << (32 * channel)
        pilot_index = cycle - lead
        pilot_valid = 0 <= pilot_index < count
        records.append((word, cycle < count, symbols[pilot_index] if pilot_valid else 0, pilot_valid))
    outputs = run(model, records)
    received = [xm.unpack_output(out[0]) for out in outputs if out[1]]
    assert len(received) == count

    def residual(indices):
        error = power = 0
        for n in indices:
            reference = xm.pilot_symbols(symbols[n], amplitude)
            for i in range(2):
                for part in range(2):
                    error += (received[n][i][part] - reference[i][part]) ** 2
                    power += reference[i][part] ** 2
        return 10 * math.log10(error / power)

    start = residual(range(0, 50))
    end = residual(range(count - 1000, count))
    print("    %d channels: residual %.1f dB at the start, %.1f dB over the last 1000 samples"
          % (channels, start, end))
    assert start > -15
    assert end < -28

    # Compare with C = (A / scale) M^-1, M the quantized weights' effective matrix
    scale = level
    a, b, c, d = effective[0][0], effective[0][1], effective[1][0], effective[1][1]
    det = a * d - b * c
    inverse = [[d / det, -b / det], [-c / det, a / det]]
    target = [[amplitude / 128 / scale * inverse[i][j] for j in range(2)] for i in range(2)]
    for index in range(4):
        value = xm.signed(model.read(xm.ADDR_COEF + index), 32)
        coef = complex(xm.signed(value, 16), xm.signed(value >> 16, 16)) / 1024
        assert abs(coef - target[index // 2][index % 2]) < 0.03, (index, coef, target[index // 2][index % 2])


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = []
    for name, function in tests:
        print("running %s" % name, flush=True)
        try:
            function()
        except Exception as error:
            failed.append(name)
            print("FAIL %s: %r" % (name, error), flush=True)
    print("%d of %d tests passed" % (len(tests) - len(failed), len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
