# Unit tests of the reference model and its case generator

import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import fringe_model as fm  # noqa: E402
import generate_cases as gc  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
# The bench copy holds every case of the current model (make bench-source)
BENCH_CASES = Path(__file__).resolve().parent.parent / "build" / "bench" / "tests" / "cases"
# Files that the current model writes and the frozen cases predate
NEWER_FILES = {"drops.memh"}


def short_stimulus(length, acquire, seed=1):
    generator = np.random.default_rng(seed)
    stimulus = fm.Stimulus(length)
    stimulus.sample[:] = generator.integers(0, 1 << 16, length)
    stimulus.valid[:] = True
    stimulus.ready[:] = True
    stimulus.strobe[acquire::fm.PERIOD_CYCLES] = True
    return stimulus


def settings_packets(cycle, settings):
    packets = []
    for address in range(12):
        packets.append((cycle, fm.make_packet(fm.OPCODE_WRITE, address,
                                              gc.settings_byte(settings, address))))
        cycle += gc.PACKET_SPACING
    packets.append((cycle, fm.make_packet(fm.OPCODE_APPLY, 0)))
    return packets


@pytest.fixture(scope="module")
def one_plane():
    acquire = 1100
    stimulus = short_stimulus(gc.run_length(acquire, 1), acquire, seed=7)
    stimulus.valid[3000:3040] = False
    stimulus.packets = settings_packets(0, fm.Settings(0x12345678, 0x9ABCDEF0, 10, 100))
    return fm.run(stimulus)


# Tables

def test_twiddle_table():
    for index, (real, imag) in enumerate(fm.TWIDDLE):
        assert real == round(16384 * math.cos(2 * math.pi * index / 32))
        assert imag == round(-16384 * math.sin(2 * math.pi * index / 32))


def test_sector_edges():
    assert fm.sector(0) == 0
    assert fm.sector((1 << 28) - 1) == 0
    assert fm.sector(1 << 28) == 1
    assert fm.sector((1 << 32) - (1 << 28)) == 0
    assert fm.sector((1 << 32) - (1 << 28) - 1) == 7


def test_grid_location_round_trip():
    seen = set()
    for lag in range(28):
        for rate in range(64):
            seen.add(fm.grid_location(28, lag, rate))
    assert len(seen) == 28 * 64
    assert fm.grid_location(28, 0, 32) == (0, fm.bitrev5(0))
    assert fm.grid_location(28, 7, 1) == (1, 32 + fm.bitrev5(16))


def test_magnitude_and_saturation():
    assert fm.magnitude(fm.pack_word(-32768, 0)) == 32768
    assert fm.magnitude(fm.pack_word(-3, 7)) == 8
    assert fm.saturate16(32768) == (32767, True)
    assert fm.saturate16(-32768) == (-32768, False)


def test_parabolic_offset():
    assert fm.parabolic_offset(10, 3, 5, False) == (21, False)
    assert fm.parabolic_offset(10, 5, 3, False) == (-21, False)
    assert fm.parabolic_offset(10, 0, 10, False) == (128, False)
    assert fm.parabolic_offset(10, 0, 4, True) == (0, False)
    assert fm.parabolic_offset(0, 0, 0, True) == (0, True)


# Front end

def test_front_end_matches_plain_products():
    length = 2400
    acquire = 40
    lags = 28
    stimulus = short_stimulus(length, acquire, seed=3)
    stimulus.valid[200:207] = False
    stimulus.core_reset[1500:1503] = True
    stimulus.strobe[1503:] = False
    stimulus.strobe[1900] = True
    stimulus.packets = settings_packets(0, fm.Settings(0x01234567, 0xFEDCBA98))
    control = fm.run_control(stimulus)
    assert control.planes[1].settings.step0 == 0x01234567
    front = fm.front_end(stimulus, control, lags)

    history = []
    for t in range(length):
        if stimulus.core_reset[t]:
            history = []
            continue
        word = int(stimulus.sample[t])
        accepted = bool(stimulus.valid[t])
        a_samples = [fm.SAMPLE_VALUE[word >> (2 * k) & 3] if accepted else 0 for k in range(4)]
        b_samples = [fm.SAMPLE_VALUE[word >> (8 + 2 * k) & 3] if accepted else 0 for k in range(4)]
        history = ([0] * 32 + history + b_samples)[-40:]
        if control.owner[t] < 0 or t % 7:
            continue
        settings = control.planes[control.owner[t]].settings
        expected = fm.word_products(a_samples, history, settings.step0, settings.step1,
                                    int(control.word_index[t]), lags)
        for lag in range(lags):
            for rate in range(2):
                real = front.real_sums[lag, rate, t + 1] - front.real_sums[lag, rate, t]
                imag = front.imag_sums[lag, rate, t + 1] - front.imag_sums[lag, rate, t]
                assert (real, imag) == expected[lag][rate], (t, lag, rate)


# Drain

def test_fft_against_float(one_plane):
    assert gc.check_against_float_fft(one_plane, 24) <= 4


def test_peak_is_grid_maximum(one_plane):
    report = one_plane.reports[0]
    bins = one_plane.snapshots[(report.plane_index, "bins")]
    best = None
    for lag in range(24):
        for rate in range(64):
            value = bins[lag, rate & 1, fm.bitrev5(((rate >> 1) + 16) % 32)]
            word = fm.pack_word(int(value.real), int(value.imag))
            key = (fm.magnitude(word), -lag, -rate)
            best = key if best is None or key > best else best
    assert (report.peak_magnitude, -report.peak_lag, -report.peak_rate) == best


def test_report_latency(one_plane):
    assert one_plane.loop_latency == 5
    assert one_plane.report_latencies == [4691]


# Schedule checks must be able to fail

def test_port_check_fails_on_late_drain_write():
    acquire = 100
    stimulus = short_stimulus(gc.run_length(acquire, 1), acquire)
    with pytest.raises(fm.ModelError, match="port"):
        fm.run(stimulus, drain_delay=6)


def test_port_check_fails_on_late_lane_write():
    acquire = 100
    stimulus = short_stimulus(gc.run_length(acquire, 1, lags=32), acquire)
    with pytest.raises(fm.ModelError, match="port"):
        fm.run(stimulus, lags=32, lane_delay=6)


@pytest.mark.parametrize("lags, latency", [(25, 5459), (28, 5459), (32, 6227)])
def test_other_lag_counts(lags, latency):
    acquire = 100
    stimulus = short_stimulus(gc.run_length(acquire, 1, lags=lags), acquire, seed=lags)
    result = fm.run(stimulus, lags=lags)
    assert result.report_latencies == [latency]
    assert result.reports[0].lags == lags
    assert result.reports[0].peak_lag < lags
    assert gc.check_against_float_fft(result, lags) <= 4


def test_organisations_must_agree(monkeypatch):
    acquire = 100
    stimulus = short_stimulus(gc.run_length(acquire, 1), acquire)
    original = fm.EightMacroMemory.read

    def corrupt(self, bank, plane, address):
        value = original(self, bank, plane, address)
        return value ^ 0x40 if bank == 2 else value

    monkeypatch.setattr(fm.EightMacroMemory, "read", corrupt)
    with pytest.raises(fm.ModelError, match="different reports"):
        fm.run(stimulus)


# Period timing, lock and slip

def test_lock_and_slip():
    stimulus = short_stimulus(3000, 100)
    stimulus.strobe[100 + 2 * 512] = False
    stimulus.strobe[1800] = True
    control = fm.run_control(stimulus)
    assert fm.status_changes(control) == [
        (102, 1, 0), (1126, 0, 1), (1127, 0, 0), (1638, 1, 0),
        (1802, 0, 1), (1803, 0, 0), (2150, 1, 0)]
    assert control.planes[0].slip


def test_core_reset_clears_outputs_at_next_edge():
    stimulus = short_stimulus(2000, 100)
    stimulus.core_reset[900:905] = True
    control = fm.run_control(stimulus)
    assert fm.status_changes(control) == [(102, 1, 0), (901, 0, 0), (1126, 1, 0)]
    assert control.planes[1].start == 1124


# Settings and restart

def test_apply_in_boundary_cycle_waits_a_plane():
    acquire = 400
    stimulus = short_stimulus(acquire + 3 * fm.PLANE_CYCLES, acquire)
    boundary = acquire + fm.PLANE_CYCLES
    stimulus.packets = settings_packets(boundary - 1200, fm.Settings(5, 6, 7, 8))
    apply_index = len(stimulus.packets) - 1
    apply_cycle = stimulus.packets[apply_index][0]
    early = fm.run_control(stimulus, {apply_index: boundary - 1 - apply_cycle})
    late = fm.run_control(stimulus, {apply_index: boundary - apply_cycle})
    assert early.planes[1].settings.count == 1
    assert late.planes[1].settings.count == 0
    assert late.planes[2].settings.count == 1


def test_restart_waits_for_boundary_strobe():
    acquire = 100
    stimulus = short_stimulus(6000, acquire)
    stimulus.packets = [(1000, fm.make_packet(fm.OPCODE_RESTART, 0)),
                        (3000, fm.make_packet(fm.OPCODE_RESTART, 0, broadcast=True))]
    stimulus.strobe[1636] = False
    control = fm.run_control(stimulus)
    starts = [(plane.start, plane.seq, plane.kind) for plane in control.planes]
    assert starts == [(100, 0, "acquire"), (2148, 0, "restart"), (3684, 0, "restart")]


def test_packets_for_other_engines_are_ignored():
    stimulus = short_stimulus(1000, 900)
    stimulus.packets = [
        (0, fm.make_packet(fm.OPCODE_WRITE, 8, 0x11, hop=1)),
        (72, fm.make_packet(fm.OPCODE_WRITE, 9, 0x22, served=True)),
        (144, fm.make_packet(fm.OPCODE_WRITE, 10, 0x33)[:4] + (0,)),
        (216, fm.make_packet(fm.OPCODE_WRITE, 11, 0x44)),
        (288, fm.make_packet(fm.OPCODE_APPLY, 0)),
    ]
    control = fm.run_control(stimulus)
    assert control.planes[0].settings == fm.Settings(0, 0, 0, 0x4400, 1)


# Result stream

def fake_report(index):
    return fm.Report(index, index, 0, 0, 0, 28, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)


def test_result_stream_drop_and_same_cycle_rules():
    stimulus = fm.Stimulus(200)
    stimulus.ready[:] = False
    stimulus.ready[50:] = True
    completions = [(10, fake_report(0)), (20, fake_report(1)), (30, fake_report(2)),
                   (53, fake_report(3))]
    taken = fm.result_stream(stimulus, completions)
    cycles = [cycle for cycle, _, _ in taken]
    sequence = [(data >> 45) & 0xFFFF for _, data, _ in taken if data >> 63]
    drops = [(data >> 29) & 0xFF for _, data, _ in taken if data >> 63]
    assert cycles == list(range(50, 58))
    assert sequence == [0, 3]
    assert drops == [0, 2]


def test_result_stream_holds_last_beat():
    stimulus = fm.Stimulus(60)
    stimulus.ready[:] = True
    stimulus.ready[13:20] = False
    taken = fm.result_stream(stimulus, [(9, fake_report(0))])
    assert [cycle for cycle, _, _ in taken] == [10, 11, 12, 20]


# Case files

def test_case_files_are_current(tmp_path):
    gc.generate("saturation", tmp_path)
    generated = {path.name for path in (tmp_path / "saturation").iterdir()}
    committed = {path.name for path in (CASES / "saturation").iterdir()}
    assert generated - committed == NEWER_FILES
    for name in sorted(committed):
        assert (CASES / "saturation" / name).read_text() == (tmp_path / "saturation" / name).read_text(), name


def test_case_files_are_well_formed():
    assert BENCH_CASES.is_dir(), f"no bench copy at {BENCH_CASES}: run make bench-source"
    generated = "// generated by model/generate_cases.py"
    names = sorted(path.name for path in BENCH_CASES.iterdir()
                   if (path / "length.memh").exists()
                   and (path / "length.memh").read_text().startswith(generated))
    assert names == sorted(gc.CASES)
    widths = {"stim": 6, "ring": 18, "beats": 24, "beats_alt": 24, "status": 9,
              "length": 8, "figures": 8, "drops": 10}
    for name in names:
        folder = BENCH_CASES / name
        for required in ("stim", "ring", "beats", "status", "length", "figures"):
            assert (folder / f"{required}.memh").exists(), (name, required)
        length = None
        for path in folder.glob("*.memh"):
            lines = path.read_text().splitlines()
            assert lines[0] == gc.HEADER
            for line in lines[1:]:
                assert len(line) == widths[path.stem], (path, line)
                int(line, 16)
            if path.stem == "length":
                length = int(lines[1], 16)
        stim_rows = len((folder / "stim.memh").read_text().splitlines()) - 1
        assert stim_rows == length


def test_schedule_check_rejects_late_apply():
    acquire = 1000
    case = gc.Case("late_apply", gc.run_length(acquire, 1))
    case.strobes(acquire)
    case.apply(acquire - 100)
    with pytest.raises(gc.CaseError, match="too close to plane start"):
        case.run()
