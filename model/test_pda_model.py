import random

import pytest

import gen_cases
import pda_chip
import pda_model as pda
import stimulus as st


def bits_text(bits):
    return " ".join("%d%d" % (bits[i], bits[i + 1]) for i in range(0, len(bits), 2))


def test_tree_code_of_interface_example():
    assert bits_text(pda.tree_encode(1 << 37)) == "01 10 10 01 10 01"


def test_tree_code_sizes():
    assert len(pda.tree_encode(1 << 5)) == 12
    assert len(pda.tree_encode((1 << 64) - 1)) == 126


def test_tree_code_round_trip():
    generator = random.Random(7)
    for _ in range(500):
        hitmap = 0
        while hitmap == 0:
            hitmap = generator.getrandbits(64) & generator.getrandbits(64) & generator.getrandbits(64)
        writer = pda.BitWriter()
        writer.extend(pda.tree_encode(hitmap))
        assert pda.tree_decode(pda.BitReader(writer.words())) == hitmap


def test_tree_node_code_00_has_no_hits():
    # root 11, half 0 given as 00, half 1 leads to pixel 32
    bits = [1, 1, 0, 0] + pda.tree_encode(1 << 32)[2:]
    writer = pda.BitWriter()
    writer.extend(bits)
    assert pda.tree_decode(pda.BitReader(writer.words())) == 1 << 32


def test_crc_check_value():
    bits = []
    for byte in b"123456789":
        bits.extend((byte >> position) & 1 for position in range(7, -1, -1))
    assert pda.crc16_bits(bits) == 0x29B1


def test_crc_of_frame_without_body():
    frame = pda.build_frame(5, 0x12, 0x345, 0, {})
    assert len(frame.words) == 3
    assert frame.words[1] >> 23 == 3
    assert frame.words[2] == pda.crc16_words(frame.words[:2])


def test_frame_round_trip():
    generator = random.Random(11)
    for _ in range(200):
        regions = {}
        for _ in range(generator.randrange(0, 40)):
            regions[generator.randrange(256)] = 1 << generator.randrange(64) | generator.getrandbits(64) & generator.getrandbits(64)
        frame = pda.build_frame(generator.randrange(8), generator.randrange(256), generator.randrange(4096),
                                generator.randrange(1 << 8), regions)
        symbols = pda.frame_symbols(frame.words)
        assert len(symbols) == pda.symbol_count(len(frame.words))
        assert symbols[0] >> 16 == pda.FRAME_MARK
        received = pda.link_frames([pda.IDLE_SYMBOL] * 3 + symbols + [pda.IDLE_SYMBOL])
        assert received == [frame.words]
        parsed = pda.parse_frame(received[0])
        assert parsed.regions == regions
        assert parsed.trigger_id == frame.trigger_id and parsed.bunch_id == frame.bunch_id


def test_frame_body_limit():
    regions = {address: 0x8040201008040201 for address in range(256)}
    frame = pda.build_frame(0, 1, 2, 0, regions)
    assert frame.truncated
    assert 250 <= len(frame.words) <= 256
    assert frame.words[1] & pda.FLAG_FRAME_TRUNCATED
    assert pda.parse_frame(frame.words).region_count == frame.region_count < 256


def test_fragment_round_trip_and_threshold():
    records = [pda.Record(3, {37: 9}), pda.Record(3, {1: 2, 2: 12}), pda.Record(63, {p: 5 for p in range(10)})]
    fragment = pda.Fragment(0x44, records)
    words = fragment.words()
    assert pda.header_fields(words[0]) == (0x44, 3, len(words) - 1)
    stored = pda.store_fragment(words[0], words[1:], 0)
    assert stored.regions == [(3, 1 << 37), (3, 0b110), (63, (1 << 10) - 1)]
    assert stored.slot_words == 5 and not stored.truncated
    stored = pda.store_fragment(words[0], words[1:], 6)
    assert stored.regions == [(3, 1 << 37), (3, 1 << 2)]
    assert stored.slot_words == 2


def test_slot_overflow():
    records = [pda.Record(i % 64, {i % 64: 1}) for i in range(62)] + [pda.Record(5, {p: 1 for p in range(5)}),
                                                                      pda.Record(6, {0: 1})]
    words = pda.Fragment(1, records).words()
    stored = pda.store_fragment(words[0], words[1:], 0)
    assert stored.truncated and len(stored.regions) == 62 and stored.slot_words == 62
    records = [pda.Record(i % 64, {i % 64: 1}) for i in range(64)]
    words = pda.Fragment(1, records).words()
    stored = pda.store_fragment(words[0], words[1:], 0)
    assert not stored.truncated and stored.slot_words == 64


def test_records_past_data_words():
    records = [pda.Record(1, {p: 3 for p in range(20)}) for _ in range(3)]
    first = len(records[0].bits())
    fragment = pda.Fragment(2, records, word_count=-(-first // 32) + 1)
    words = fragment.words()
    assert len(words) == fragment.word_count + 1 and 2 * first > 32 * fragment.word_count
    stored = pda.store_fragment(words[0], words[1:], 0)
    assert stored.truncated
    assert len(stored.regions) == 1


def test_symbols_of_idle_and_frame_start():
    assert pda.IDLE_SYMBOL >> 16 != pda.FRAME_MARK
    assert pda.IDLE_SYMBOL >> 12 == pda.IDLE_SYMBOL & 0xFFF
    for shift in range(1, 8):
        rotated = ((pda.IDLE_WORD << (4 * shift)) | (pda.IDLE_WORD >> (32 - 4 * shift))) & 0xFFFFFFFF
        assert rotated != pda.IDLE_WORD


def test_pins_hold_between_frames():
    frame = pda.build_frame(3, 0x21, 0x456, 0, {0x41: 1 << 9})
    symbols = pda.frame_symbols(frame.words)
    pins = pda.link_pins([pda.IDLE_SYMBOL] * 4 + symbols + [pda.IDLE_SYMBOL] * 4)
    idle_half = pda.IDLE_SYMBOL & 0xFFF
    assert pins[:8] == [idle_half] * 8 and pins[-8:] == [idle_half] * 8
    assert pins[8] >> 4 == pda.FRAME_MARK
    moves = [index for index in range(len(pins) - 1) if pins[index] != pins[index + 1]]
    assert moves[0] == 7 and moves[-1] <= 7 + 2 * len(symbols)


def periodic_run(part, latency_us=14, count=20):
    """Triggers at 1 MHz with their fragments latency_us later on every lane."""
    run = st.Run("periodic", chip_id=4, phases=(0, 0, 0, 0), seed=17, part=part)
    source = gen_cases.Source(run)
    cycle = gen_cases.start(run, source) + 2 * gen_cases.US
    for _ in range(count):
        trigger_id = source.trigger(cycle)
        for lane in range(4):
            fragment = gen_cases.traffic_fragment(run.random, trigger_id, 4)
            source.fragment(lane, cycle + latency_us * gen_cases.US, fragment)
        cycle += gen_cases.US
    run.wait(cycle + 18 * gen_cases.US)
    run.end()
    return run


def test_timeout_reset_of_speed_grade():
    assert pda.register_reset()[pda.REG_TIMEOUT] == 230
    assert pda.register_reset(270)[pda.REG_TIMEOUT] == 270
    assert 8 * 230 * st.CORE_PERIOD == pytest.approx(16000, abs=5)
    assert 8 * 270 * 7.407 == pytest.approx(16000, abs=5)


def test_chip_info_metal_rev():
    assert pda.chip_info(5) == 0x01100005
    assert pda.chip_info(5, 1) == 0x01300005
    assert pda.chip_info(2, 7) == 0x01F00002
    for metal_rev in range(8):
        value = pda.chip_info(3, metal_rev)
        assert (value >> 21) & 7 == metal_rev
        assert value & pda.CHIP_INFO_FIELDS == pda.chip_info(3)


def test_start_up_accepts_every_metal_rev():
    # compared on the kept fields and reported after the access that returns the read
    run = gen_cases.startup(st.Part(7.407, 270, 1))
    codes = [operation.code for operation in run.ops]
    read = codes.index(st.OP_RING_READ)
    assert codes[read + 2] == st.OP_CHIP_INFO
    assert codes[read + 1] in (st.OP_RING_WRITE, st.OP_RING_READ)
    address, mask, low, high, source = run.ops[read].params
    assert (address, mask, source) == (pda.REG_CHIP_INFO, pda.CHIP_INFO_FIELDS, st.READ_MODEL)
    for metal_rev in range(8):
        assert low <= pda.chip_info(5, metal_rev) & mask <= high


@pytest.mark.parametrize("period, timeout_reset, timed_out", [(8.695, 230, False), (7.407, 270, False),
                                                              (7.407, 230, True)])
def test_front_end_latency_of_14_us(period, timeout_reset, timed_out):
    run = periodic_run(st.Part(period, timeout_reset))
    model = pda_chip.Model(run, pda_chip.Timing("min"), {}).simulate()
    frames = [outcome[1] for outcome in model.outcomes.values() if outcome[0] == "frame"]
    assert len(frames) == 20
    missing = [words[1] & 0xF for words in frames]
    assert missing == ([0xF] * 20 if timed_out else [0] * 20)


def test_latency_cases_expect_complete_frames():
    part = st.Part(7.407, 270)

    # at 14 us the rebuilt frames are the model's own
    run = gen_cases.latency(part, 14)
    entries, problems = pda_chip.expectations(run)
    words = [entry.words for entry in entries]
    gen_cases.complete_frames(run, entries)
    assert not problems and len(entries) == 40
    assert [entry.words for entry in entries] == words

    # at 16 us the model loses slots, and the case still expects every frame complete
    run = gen_cases.latency(part, 16)
    entries, problems = pda_chip.expectations(run)
    assert any(entry.words[1] & pda.FLAG_NO_SLOT for entry in entries)
    gen_cases.complete_frames(run, entries)
    assert not problems and len(entries) == 40
    assert all(entry.words[1] & 0x3FFF == 0 and entry.must == 0 and not entry.optional for entry in entries)
    assert [operation.expect for operation in run.latency_reads.values()] == [(0, 0), (0, 0), (0, 0), (40, 40)]


def test_rst_n_ends_a_soft_reset():
    # the self-test's soft resets are still set when rst_n comes, and traffic after it gives a frame
    run = st.Run("reset_in_test", chip_id=3, phases=(0, 2, 4, 6), seed=5)
    source = gen_cases.Source(run)
    gen_cases.start(run, source)
    run.ring_write(pda.REG_CONTROL, 0x300)
    run.ring_write(pda.REG_BIST_CONTROL, 1)
    run.rst_n(st.cycle_at(run.now) + 5 * gen_cases.US, 3100, gen_cases.RESET_PS)
    source.reset()
    cycle = gen_cases.traffic(run, source, st.cycle_at(run.now) + 2 * gen_cases.US, 2)
    run.wait(cycle + 4 * gen_cases.US)
    run.end()
    model = pda_chip.Model(run, pda_chip.Timing("max"), {}).simulate()
    assert [outcome[0] for outcome in model.outcomes.values()] == ["frame", "frame"]


def test_trigger_sum_is_exact_where_the_split_is_not():
    run = st.Run("sum", chip_id=0, phases=(4, 1, 6, 3), seed=20, part=st.Part(7.407, 270))
    source = gen_cases.Source(run)
    gen_cases.start(run, source)
    run.wait(st.cycle_at(run.now) + 80)
    gen_cases.trigger_at_reset(run, source, offsets=range(-4, 12))
    run.end()
    pda_chip.expectations(run, count=4)
    reads = [operation for operation in run.ops if operation.code == st.OP_RING_READ]
    check = [operation for operation in run.ops if operation.code == st.OP_CHECK_SUM][0]
    assert [read.params[4] for read in reads] == [st.READ_SUM, st.READ_SUM]
    assert check.reads == reads
    assert check.params[:2] == [16, 16]
    assert reads[0].params[2] < reads[0].params[3]


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))
