#!/usr/bin/env python3
# ============================================================
# test_model.py  Self-checks of the reference model
# ============================================================

import binascii
import random
import shutil
import sys
import tempfile
import traceback as trace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cdec_model as model  # noqa: E402
import make_cases  # noqa: E402

FULL = {"segment": 100000, "warmup": 0}


def noiseless(code_scheme, data, puncturing):
    codeword = model.mother_codeword(code_scheme, model.input_bits(code_scheme, data))
    sent = model.quantize([codeword[j] for j in model.transmitted_positions(code_scheme, puncturing)])
    bursts = model.interleave(code_scheme, [sent] * code_scheme.blocks)
    return model.mother_values(code_scheme, bursts, 0, puncturing)


def decodes(code_scheme, data, values, **traceback):
    found, passed = model.check_bits(code_scheme, model.viterbi(code_scheme, values, **traceback))
    return passed and found == data


# ------------------------------------------------------------
# Round trips
# ------------------------------------------------------------
def test_round_trip_every_scheme():
    # A full traceback from the final state must recover every noiseless block.
    rng = random.Random(1)
    for code_scheme in model.SCHEMES:
        for puncturing in range(code_scheme.puncturings):
            data = [rng.getrandbits(1) for _ in range(code_scheme.data_bits)]
            values = noiseless(code_scheme, data, puncturing)
            assert decodes(code_scheme, data, values, **FULL), (code_scheme.name, puncturing)


def test_round_trip_specified_traceback():
    # The segmented traceback recovers noiseless blocks of every scheme.
    rng = random.Random(2)
    for code_scheme in model.SCHEMES:
        for puncturing in range(code_scheme.puncturings):
            for _ in range(3):
                data = [rng.getrandbits(1) for _ in range(code_scheme.data_bits)]
                values = noiseless(code_scheme, data, puncturing)
                assert decodes(code_scheme, data, values), (code_scheme.name, puncturing)


def test_round_trip_through_block():
    rng = random.Random(3)
    case = make_cases.Case("round_trip", 3, "round trip")
    t = case.program(20, {0: (0, 0)}) + 100
    sent = []
    for name in ("CS-2", "MCS-5", "MCS-7"):
        code_scheme = model.scheme(name)
        data = [[rng.getrandbits(1) for _ in range(code_scheme.data_bits)] for _ in range(code_scheme.blocks)]
        transmissions = [case.transmission(name, block, 1) for block in data]
        t, _ = case.radio_block(0, t, 0, name, [(1, 0, 0)] * code_scheme.blocks, transmissions=transmissions)
        t += 1500
        sent += data
    chip = model.Chip().run(case.records)
    blocks = [block for entry in chip.stream for block in entry.blocks]
    assert [block.data for block in blocks] == sent
    assert all(block.words[-1] == 1 for block in blocks)


def test_segmented_traceback_changes_noisy_decisions():
    rng = random.Random(4)
    code_scheme = model.scheme("MCS-7")
    differs = 0
    for _ in range(30):
        data = [rng.getrandbits(1) for _ in range(code_scheme.data_bits)]
        codeword = model.mother_codeword(code_scheme, model.input_bits(code_scheme, data))
        sent = model.quantize([codeword[j] for j in model.transmitted_positions(code_scheme, 0)], 3.0, 1.5, rng)
        values = model.mother_values(code_scheme, model.interleave(code_scheme, [sent, sent]), 0, 0)
        differs += model.viterbi(code_scheme, values) != model.viterbi(code_scheme, values, **FULL)
    assert differs > 0


# ------------------------------------------------------------
# CRC
# ------------------------------------------------------------
def test_crc_known_vector():
    message = b"123456789"
    bits = [byte >> (7 - i) & 1 for byte in message for i in range(8)]
    remainder = binascii.crc_hqx(message, 0)
    assert remainder == 0x31C3
    expected = [1 - (remainder >> (15 - j) & 1) for j in range(16)]
    assert model.crc_parity(bits, 16) == expected
    assert model.crc_parity_division(bits, 16) == expected


def test_crc_register_and_division_agree():
    rng = random.Random(5)
    for length, size in ((40, 184), (16, 274), (12, 594), (12, 1)):
        for _ in range(20):
            bits = [rng.getrandbits(1) for _ in range(size)]
            assert model.crc_parity(bits, length) == model.crc_parity_division(bits, length)


def test_generators_follow_the_specification():
    for length, powers in ((40, (26, 23, 17, 3, 0)), (16, (12, 5, 0)), (12, (11, 10, 8, 5, 4, 0))):
        assert model.CRC_GENERATORS[length] == sum(1 << power for power in powers), length
    assert model.MCS_GENERATORS == ((0, 2, 3, 5, 6), (0, 1, 2, 3, 6), (0, 1, 4, 6))
    assert model.CS_GENERATORS == ((0, 3, 4), (0, 1, 3, 4))

    # One data bit leaves the generator as remainder: D11 + D10 + D8 + D5 + D4 + 1.
    assert model.crc_parity([1], 12) == [0, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1, 0]


def test_crc_generator_of_cs1_is_the_product():
    product = 0
    for term in (1 << 23 | 1, ):
        for power in (17, 3, 0):
            product ^= term << power
    assert product == model.CRC_GENERATORS[40] | 1 << 40


# ------------------------------------------------------------
# Trellis
# ------------------------------------------------------------
def test_tie_takes_lowest_predecessor():
    # With zero values every candidate ties, so every decision is p = 0.
    decisions = model.acs_decisions("mcs", [[0] * 6] * 8)
    assert all(p == 0 for step in decisions for p in step)

    assert model.survivor([5, 3, 3, 4]) == 1
    assert model.survivor([7, 7, 7, 7]) == 0
    assert model.survivor([9, 8, 2, 2]) == 2

    # Modulo 1024, 1023 lies below 2, and ties keep the lower p.
    assert model.survivor([2, 1023, 1023, 5], modulo=True) == 1
    assert model.survivor([1020, 3, 1020, 1022], modulo=True) == 0
    assert model.survivor([5, 5, 9, 1000], modulo=True) == 3


def test_modulo_metrics_match_unbounded():
    rng = random.Random(6)
    for name, sigma in (("MCS-6", 2.0), ("CS-2", 1.8), ("MCS-9", 1.2)):
        code_scheme = model.scheme(name)
        data = [rng.getrandbits(1) for _ in range(code_scheme.data_bits)]
        codeword = model.mother_codeword(code_scheme, model.input_bits(code_scheme, data))
        sent = model.quantize([codeword[j] for j in model.transmitted_positions(code_scheme, 0)], 3.0, sigma, rng)
        values = model.mother_values(code_scheme, model.interleave(code_scheme, [sent] * code_scheme.blocks), 0, 0)
        steps = model.step_values(code_scheme, values)
        code = "mcs" if code_scheme.is_mcs else "cs"
        assert model.acs_decisions(code, steps) == model.acs_decisions(code, steps, modulo=True)


def test_traceback_segments():
    # Decisions of all zeros trace every segment back to zero bits.
    assert model.traceback([[0] * 64] * 306) == [0] * 612
    # A decision that only the warm-up of segment 0 passes changes no output.
    decisions = [[0] * 64 for _ in range(306)]
    decisions[100] = [3] * 64
    assert model.traceback(decisions)[:192] == [0] * 192


# ------------------------------------------------------------
# Puncturing
# ------------------------------------------------------------
def test_puncturing_covers_mother_code():
    for code_scheme in model.SCHEMES[4:]:
        covered = set()
        for puncturing in range(code_scheme.puncturings):
            positions = model.transmitted_positions(code_scheme, puncturing)
            assert len(positions) == code_scheme.transmitted, (code_scheme.name, puncturing)
            covered.update(positions)
        assert covered == set(range(code_scheme.mother)), code_scheme.name


def test_missing_puncturing_scheme_is_p1():
    for name in ("MCS-1", "MCS-6"):
        code_scheme = model.scheme(name)
        assert model.transmitted_positions(code_scheme, 2) == model.transmitted_positions(code_scheme, 0)
    assert model.applied_puncturing(model.scheme("MCS-9"), 3) == 0


# ------------------------------------------------------------
# Burst framing
# ------------------------------------------------------------
def test_missing_burst_drops_two_radio_blocks():
    case = make_cases.Case("framing", 7, "framing")
    t = case.program(20, {0: (0, 0)}) + 100
    bursts = model.interleave(model.scheme("MCS-1"), [[3] * 372])
    for index in (0, 1, 3):
        t = case.burst(0, t, 0, index, 4, bursts[index]) + 2
    chip = model.Chip().run(case.records)
    statuses = [entry.blocks[0].words[-1] for entry in chip.stream]
    assert statuses == [0x2, 0x2]


def test_discarded_burst_keeps_the_record():
    case = make_cases.Case("discard", 8, "discard")
    t = case.program(20, {0: (0, 0)}) + 100
    data = case.data("MCS-2")
    bursts = model.interleave(model.scheme("MCS-2"), [case.transmission("MCS-2", data, 0)])
    for index, cs in ((0, 5), (1, 5), (2, 13), (2, 5), (3, 5)):
        t = case.burst(0, t, 0, index, cs, bursts[index]) + 2
    chip = model.Chip().run(case.records)
    assert len(chip.stream) == 1 and chip.stream[0].blocks[0].data == data
    assert chip.counters[model.REG_BURST_DROPS] == 1


def test_landing_slot_belongs_to_its_bank():
    # Burst 3 of context 6 lands in bank 1, that of context 5 in bank 0,
    # which the queued CS-1 block of context 1 still owns.
    for ctx, held in ((6, False), (5, True)):
        case = make_cases.Case("landing", 12, "landing")
        t = case.program(20, {0: (0, 0), 1: (0, 0), ctx: (0, 0)}) + 100
        t, _ = case.radio_block(0, t, 0, "CS-1")
        t, _ = case.radio_block(0, t, 1, "CS-1")
        bursts = model.interleave(model.scheme("MCS-1"), [[3] * 372])
        for index in range(4):
            t = case.burst(0, t, ctx, index, 4, bursts[index])
        chip = model.Chip().run(case.records)
        waited = chip.stream[-1].queued - (t - 1)
        assert (waited > 100) == held, (ctx, waited)


def test_drop_is_decided_by_the_held_first_beat():
    # The one-beat burst 0 waits for the ring slot of the queued first RLC
    # block, and its first beat, once taken, drops the radio block.
    case = make_cases.Case("held", 13, "held")
    t = case.program(20, {0: (0, 0)}) + 100
    hold_end = case.hold_output(t, 2000)
    bursts = model.interleave(model.scheme("MCS-9"), [[3] * 612, [3] * 612])
    for index in (0, 1):
        t = case.burst(0, t, 0, index, 12, bursts[index])
    case.burst(0, t, 0, 3, 14, bursts[2], beats=5, last=False)
    case.burst(0, t + 5, 0, 0, 12, bursts[0], beats=1)
    chip = model.Chip(model.Profile("stopped", held_blocks=0)).run(case.records)
    first, dropped = chip.stream
    assert first.decided == (0, 1, model.LAST_TAKEN) and dropped.decided == (0, 3, model.FIRST_TAKEN)
    assert dropped.dropped and dropped.queued > hold_end, dropped.queued
    assert first.blocks[0].done > hold_end


def test_cut_burst_closes_when_the_first_beat_is_shown():
    # Burst 3 of context 0 is cut by burst 0 of context 1, which waits for
    # the ring slot of context 1's queued block until dec_ready rises.
    case = make_cases.Case("shown", 14, "shown")
    t = case.program(20, {0: (0, 0), 1: (0, 0)}) + 100
    hold_end = case.hold_output(t, 2000)
    t, _ = case.radio_block(0, t, 1, "CS-1")
    bursts = model.interleave(model.scheme("MCS-1"), [[3] * 372])
    for index in range(3):
        t = case.burst(0, t, 0, index, 4, bursts[index])
    t = case.burst(0, t, 0, 3, 4, bursts[3], beats=5, last=False)
    case.burst(0, t, 1, 0, 4, bursts[0], beats=1)
    chip = model.Chip(model.Profile("stopped", held_blocks=0)).run(case.records)
    dropped = chip.stream[1]
    assert dropped.dropped and dropped.length_error
    assert dropped.decided == (0, 8, model.FIRST_SHOWN) and dropped.queued == t, dropped.queued
    assert chip.first_beats[-1] > hold_end


# ------------------------------------------------------------
# MCS-8 and MCS-9 placement
# ------------------------------------------------------------
# Written from the specification (sections 2.5 and 5.1) and the interface
# specification (section 2.1), with a packer and an unpacker of their own.
def paired_burst(rlc, k):
    return 2 * rlc + k % 2, k // 2


def pack_beats(values, beats):
    padded = list(values) + [0] * (8 * beats - len(values))
    words = []
    for n in range(beats):
        word = sum((value & 7) << 3 * i for i, value in enumerate(padded[8 * n:8 * n + 8]))
        words.append(word | (n == 0) << 24 | (n == beats - 1) << 25)
    return words


def unpack_beats(words, count):
    values = [(word >> 3 * i & 7) - 8 * (word >> 3 * i + 2 & 1) for word in words for i in range(8)]
    return values[:count]


def test_paired_blocks_lie_in_their_own_two_bursts():
    rng = random.Random(9)
    for name in ("MCS-8", "MCS-9"):
        code_scheme = model.scheme(name)
        assert code_scheme.transmitted == 2 * code_scheme.burst_values == 612
        sent = [[rng.randrange(-4, 4) for _ in range(612)] for _ in range(2)]
        case = make_cases.Case("paired", 10, "paired")
        descriptors = [(1, 2, 1), (2, 3, 0)]
        case.radio_block(0, 100, 0, name, descriptors, transmissions=sent)
        bursts = {record.index: record for record in case.records}
        values = {index: unpack_beats(record.beats, 306) for index, record in bursts.items()}
        for rlc in range(2):
            for k in range(612):
                burst, position = paired_burst(rlc, k)
                assert values[burst][position] == sent[rlc][k], (name, rlc, k)
        assert bursts[1].rlc & 31 == 1 | 2 << 2 | 1 << 4
        assert bursts[3].rlc >> 5 == 2 | 3 << 2


def test_paired_first_block_leaves_with_burst_1():
    # Bursts 2 and 3 come long after burst 1, and each RLC block's descriptor
    # comes only on the first beat of its own last burst.
    rng = random.Random(10)
    for name in ("MCS-8", "MCS-9"):
        code_scheme = model.scheme(name)
        case = make_cases.Case("paired", 11, "paired")
        start = case.program(20, {0: (0, 0)}) + 100
        data = [[rng.getrandbits(1) for _ in range(code_scheme.data_bits)] for _ in range(2)]
        puncturing = (1, 2)
        bursts = [[0] * 306 for _ in range(4)]
        for rlc in range(2):
            codeword = model.mother_codeword(code_scheme, model.input_bits(code_scheme, data[rlc]))
            sent = [3 - 7 * codeword[j] for j in model.transmitted_positions(code_scheme, puncturing[rlc])]
            for k, value in enumerate(sent):
                burst, position = paired_burst(rlc, k)
                bursts[burst][position] = value
        tags = [2 | 2 << 5, puncturing[0] | 0 << 5, 0 | 1 << 5, 0 | puncturing[1] << 5]
        times = [start, start + 45, start + 4000, start + 4045]
        for index in range(4):
            case.records.append(model.Burst(0, times[index], 0, index, code_scheme.code, tags[index],
                                            make_cases.NO_TIMESLOT, pack_beats(bursts[index], 39)))
        chip = model.Chip().run(case.records)
        blocks = [block for entry in chip.stream for block in entry.blocks]
        assert len(blocks) == 2, name
        for rlc, block in enumerate(blocks):
            header, status = block.words[0], block.words[-1]
            assert header >> 9 & 1 == rlc and header >> 10 & 3 == puncturing[rlc], (name, rlc, hex(header))
            assert status == 1 and block.data == data[rlc], (name, rlc, hex(status))
        last_beat = times[1] + 38
        assert last_beat <= blocks[0].entry.queued <= last_beat + 4, (name, blocks[0].entry.queued)
        assert blocks[0].done < times[2], (name, blocks[0].done)


# ------------------------------------------------------------
# IR slot order
# ------------------------------------------------------------
def test_later_block_on_a_slot_combines_after_the_earlier_result():
    case = make_cases.case_ir()
    chip = case.run()
    blocks = [block for entry in chip.stream for block in entry.blocks
              if entry.ctx == 5 and block.rlc == 0]
    first, retransmission = blocks
    assert first.words[-1] == 0 and first.words[0] >> 12 & 7 == 0b100
    assert retransmission.words[0] >> 12 & 0xF == 0b1100
    assert retransmission.words[-1] == 1
    read = next(record for record in case.records if "slot 0 holding" in record.note)
    assert (read.expected, read.mask) == (0x1, 0xFFFFFFFF)


# ------------------------------------------------------------
# Case files
# ------------------------------------------------------------
def test_flipped_bit_fails_the_comparison():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        make_cases.generate(folder, ["registers"], report=False, quiet=True)
        assert make_cases.check(folder, ["registers"])
        for name in ("registers.stim.hex", "registers.expect.hex"):
            shutil.copy(folder / name, folder / "kept")
            lines = (folder / name).read_text().splitlines()
            row = next(n for n, line in enumerate(lines) if line and not line.startswith("//") and n > 10)
            words = lines[row].split()
            words[-1] = f"{int(words[-1], 16) ^ 1 << 4:08x}"
            lines[row] = " ".join(words)
            (folder / name).write_text("\n".join(lines) + "\n")
            assert not make_cases.check(folder, ["registers"]), name
            shutil.copy(folder / "kept", folder / name)


# ------------------------------------------------------------
# Runner
# ------------------------------------------------------------
def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            trace.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
