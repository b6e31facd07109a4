# ==============================================================================
# test_model.py
# Checks of the reference model and its generators
# ==============================================================================

import pytest

import epd_model as model
import gen_cases
import ucode_asm

DEPTH = 64


def far_pulses(count, start=100000):
    return [start + 7 * index + index * index for index in range(count)]


def frame_of(peaks):
    return model.Frame([time for time, _ in peaks], [level for _, level in peaks])


def fields(word):
    return {"kind": word >> 60, "bin": (word >> 40) & 0x7FF, "clean": (word >> 32) & 0xFF,
            "votes": (word >> 24) & 0xFF, "value": word & 0xFFFFFF}


def configured_stream(pulses, threshold, windows, shift, w0):
    words = ucode_asm.cstore_words(ucode_asm.assemble_file())
    words += [model.pulse_word(index, time) for index, time in enumerate(pulses)]
    words += [model.setup_word(threshold, windows, shift, w0), model.start_word()]
    return words


# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

def test_zero_clean_count_sends_no_record():
    pulses = [0, 100, 250] + far_pulses(DEPTH - 3)
    frame = frame_of([(1150, 400), (1200, 900), (1250, 1300), (1300, 700), (1400, 2100), (1450, 350)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=2, windows=1, shift=0, w0=1000))[0]

    assert result.accepted == 4
    assert [fields(word)["bin"] for word in result.records] == [50, 150, 200]
    assert [fields(word)["clean"] for word in result.records] == [2, 2, 2]
    assert [fields(word)["value"] for word in result.records] == [1100, 3800 * 2 // 3, 1950 * 2 // 3]


def test_earlier_flight_time_wins_shared_peak():
    pulses = [0, 100, 250] + far_pulses(DEPTH - 3)
    frame = frame_of([(1100, 800), (1200, 1000), (1300, 600), (1350, 1500), (1450, 450)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=2, windows=1, shift=0, w0=1000))[0]

    records = [fields(word) for word in result.records]
    assert [(record["bin"], record["votes"], record["clean"]) for record in records] == [(100, 3, 3), (200, 3, 2)]
    assert records[1]["value"] == (1000 + 600 + 450) * 2 // 3


def test_claims_persist_across_windows():
    pulses = [0] + far_pulses(DEPTH - 1)
    frame = frame_of([(100, 500), (2148, 700)])
    setup = model.Setup(threshold=1, windows=2, shift=0, w0=100)
    first, second = model.decode_frame(frame, pulses, setup)
    assert len(first.records) == 1 and len(second.records) == 1

    pulses = [0, 2048] + far_pulses(DEPTH - 2)
    first, second = model.decode_frame(frame, pulses, setup)
    assert [fields(word)["bin"] for word in first.records] == [0]
    assert fields(first.records[0])["clean"] == 2
    assert second.accepted == 1 and second.records == []


# ------------------------------------------------------------------------------
# Saturation
# ------------------------------------------------------------------------------

def test_count_and_sum_saturate():
    pulses = list(range(DEPTH))
    frame = frame_of([(8000, 0xFFFF)] * 300)
    result = model.decode_frame(frame, pulses, model.Setup(threshold=1, windows=1, shift=13, w0=0))[0]

    assert result.counts[0] == model.COUNT_MAX
    assert result.sums[0] == model.SUM_MAX
    record = fields(result.records[0])
    assert record["votes"] == model.COUNT_MAX
    assert record["clean"] == model.COUNT_MAX
    assert record["value"] == model.SUM_MAX


def test_rescale_floors():
    pulses = [0, 1, 2] + far_pulses(DEPTH - 3)
    frame = frame_of([(10, 7), (12, 8)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=3, windows=1, shift=2, w0=0))[0]
    record = fields(result.records[0])
    assert (record["votes"], record["clean"], record["value"]) == (5, 2, 37 * 2 // 5)
    assert result.accepted == 1


# ------------------------------------------------------------------------------
# Bank conflicts
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("offsets, stalls", [
    ((0, 4, 1, 2), 1),
    ((0, 4, 8, 3), 2),
    ((0, 4, 8, 12), 3),
    ((0, 4, 1, 5), 1),
    ((0, 1, 2, 3), 0),
])
def test_conflict_stalls_of_one_group(offsets, stalls):
    peak = 5000
    pulses = [peak - 1000 - offset for offset in offsets] + far_pulses(DEPTH - 4)
    frame = frame_of([(peak, 10)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=1, windows=1, shift=0, w0=1000))[0]
    assert result.stalls == stalls
    assert result.cycles == model.PASS_LATENCY + stalls


# ------------------------------------------------------------------------------
# Pass cycles
# ------------------------------------------------------------------------------

def test_pass_cycles_end_at_last_vote():
    groups = DEPTH // 4
    pulses = far_pulses(DEPTH)
    pulses[4 * 5 + 2] = 3000
    frame = frame_of([(4000, 10), (4100, 10), (200000, 10)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=1, windows=1, shift=0, w0=900))[0]
    assert result.cycles == model.PASS_LATENCY + groups + 5


def test_pass_cycles_count_stalls_up_to_last_vote():
    groups = DEPTH // 4
    pulses = far_pulses(DEPTH)
    pulses[0:4] = [4000 - 1000 - offset for offset in (0, 4, 8, 12)]
    pulses[4 * 3 + 1] = 3000 - 2
    frame = frame_of([(4000, 10), (4001, 10)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=1, windows=1, shift=0, w0=1000))[0]
    assert result.stalls == 6
    assert result.cycles == model.PASS_LATENCY + groups + 3 + 6


def test_pass_without_vote_counts_zero():
    pulses = far_pulses(DEPTH)
    setup = model.Setup(threshold=1, windows=1, shift=0, w0=0)
    assert model.decode_frame(frame_of([(50, 10)] * 20), pulses, setup)[0].cycles == 0
    assert model.decode_frame(frame_of([]), pulses, setup)[0].cycles == 0


def test_pass_cycles_of_full_frame():
    groups = DEPTH // 4
    pulses = list(range(DEPTH))
    frame = frame_of([(DEPTH + index, 1) for index in range(model.FRAME_WORDS)])
    result = model.decode_frame(frame, pulses, model.Setup(threshold=255, windows=1, shift=0, w0=0))[0]
    assert result.stalls == 0
    assert result.cycles == model.PASS_LATENCY + model.FRAME_WORDS * groups - 1


def test_pass_cycles_saturate_in_trailer():
    trailer = model.window_trailer_word(3, 7, 9, 70000)
    assert trailer & 0xFFFF == 0xFFFF
    assert (trailer >> 16) & 0xFFFF == 9


# ------------------------------------------------------------------------------
# Stream rules
# ------------------------------------------------------------------------------

def trailers(output, kind):
    return [word for word in output if word >> 60 == kind]


def test_unconfigured_words_are_discarded():
    pulses = far_pulses(DEPTH)
    stream = [model.peak_word(10, 1), model.eof_word(), 0x7 << 60]
    stream += configured_stream(pulses, 1, 1, 0, 0)
    stream += [model.peak_word(20, 1), model.eof_word()]
    output = model.run(stream, DEPTH)

    frame_trailer = trailers(output, model.KIND_FRAME_TRAILER)
    assert frame_trailer == [model.frame_trailer_word(0, 1, 0, 2, False)]


def test_configuration_truncates_open_frame():
    pulses = far_pulses(DEPTH)
    stream = configured_stream(pulses, 1, 1, 0, 0)
    stream += [model.peak_word(10, 1), model.peak_word(11, 1)]
    stream += [model.setup_word(1, 1, 0, 0)]
    stream += [model.peak_word(12, 1), model.eof_word()]
    stream += [model.peak_word(13, 1), model.eof_word()]
    output = model.run(stream, DEPTH)

    assert trailers(output, model.KIND_FRAME_TRAILER) == [
        model.frame_trailer_word(0, 2, 0, 0, True),
        model.frame_trailer_word(1, 1, 0, 2, False),
    ]


def test_overflow_and_empty_frame():
    pulses = far_pulses(DEPTH)
    stream = configured_stream(pulses, 1, 2, 0, 0)
    stream += [model.peak_word(index, 1) for index in range(600)] + [model.eof_word(), model.eof_word()]
    output = model.run(stream, DEPTH)

    assert trailers(output, model.KIND_FRAME_TRAILER) == [
        model.frame_trailer_word(0, 512, 88, 0, False),
        model.frame_trailer_word(1, 0, 0, 0, False),
    ]
    assert len(trailers(output, model.KIND_WINDOW_TRAILER)) == 4


def test_zero_windows_send_frame_trailer_only():
    stream = configured_stream(far_pulses(DEPTH), 1, 0, 0, 0)
    stream += [model.peak_word(5, 1), model.eof_word()]
    assert model.run(stream, DEPTH) == [model.frame_trailer_word(0, 1, 0, 0, False)]


# ------------------------------------------------------------------------------
# Microprogram and committed files
# ------------------------------------------------------------------------------

def test_microprogram_image_is_current():
    image = ucode_asm.assemble_file()
    assert ucode_asm.IMAGE.read_text() == ucode_asm.image_text(image)
    assert image[:11] == [0x80, 0x40400, 0x189, 0x1000, 0xC4, 0x4000, 0x106, 0x147, 0x90042, 0x149, 0x20840]


def test_cstore_words_low_half_first():
    words = ucode_asm.cstore_words([0x1122334455667788] + [0] * 63)
    assert len(words) == 128
    assert words[0] == model.cstore_word(0, 0, 0x55667788)
    assert words[1] == model.cstore_word(0, 1, 0x11223344)
    assert words[127] == model.cstore_word(63, 1, 0)


@pytest.mark.parametrize("text", [
    "cond=sometimes",
    "colour=red",
    "cond=always target=nowhere",
    "a: cond=never\na: cond=never",
    "target=64",
    "pass=start pass=start",
])
def test_assembler_rejects(text):
    with pytest.raises(ucode_asm.AsmError):
        ucode_asm.assemble(text)


def test_cases_are_current():
    depth = gen_cases.package_depth()
    # Testbench cases hold a stimulus; other checks keep their inputs beside them
    committed = sorted(path.name for path in gen_cases.CASES_DIR.iterdir()
                       if (path / "stimulus.hex").is_file())
    assert committed == sorted(gen_cases.CASES)
    for name in gen_cases.CASES:
        for file_name, text in gen_cases.case_files(name, depth).items():
            assert (gen_cases.CASES_DIR / name / file_name).read_text() == text, f"{name}/{file_name}"
