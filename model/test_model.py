import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import generate_cases
from tributary_model import (
    DPD_TAPS,
    HALFBAND_TAPS,
    UNITY,
    Halfband,
    Settings,
    Tributary,
    epoch_latency,
    lms_pass,
    pack_dac,
    port_words,
    unity_tables,
)

VECTOR_LINES = {
    "phase_table.hex": 256,
    "chips.hex": 2048,
    "gain_workload_0.hex": 512,
    "gain_workload_1.hex": 512,
    "gain_workload_2.hex": 512,
    "workload_dac.hex": 16384,
    "workload_x.hex": 16384,
    "workload_adv.hex": 16384,
    "bypass_dac.hex": 16384,
    "swap_dac.hex": 16384,
    "start_phase_dac.hex": 16384,
    "lms_params.hex": 4,
}
for case in "ab":
    VECTOR_LINES[f"lms_{case}_tx.hex"] = 1024
    VECTOR_LINES[f"lms_{case}_obs.hex"] = 1024
    for k in range(DPD_TAPS):
        VECTOR_LINES[f"lms_{case}_gain_in_{k}.hex"] = 512
        VECTOR_LINES[f"lms_{case}_gain_out_{k}.hex"] = 512

SPEC_ADVANCES = [2, 4, 5, 6, 8, 9, 10, 12]

stimulus = {}


def short_run(cycles=64, chips=16, writes=(), **settings):
    origin = settings.pop("origin", {})
    words = generate_cases.chip_stream()[:chips]
    visible = [generate_cases.CHIP_CYCLES * line for line in range(chips)]
    model = Tributary(stimulus["table"], stimulus["gains"], words, visible,
                      Settings(**{"dpd_enable": 1, **settings}), writes, **origin)
    return model.run(cycles)


def advance_pattern_errors(adv):
    expected = np.resize([1, 0, 1, 1], len(adv) - 2)
    return int(np.count_nonzero(adv[2:] != expected))


# x register to the DAC port, predistorter stages and the DAC register
X_TO_DAC = 10
FIRST_MARKED_X = 18


def bypass_errors(trace):
    dac, x = trace["dac"], trace["x"]
    return int(np.count_nonzero(dac[X_TO_DAC:] != x[:-X_TO_DAC]) + np.count_nonzero(dac[:X_TO_DAC]))


def halfband_response(taps, points=20001):
    impulse = np.zeros(47)
    for m, h in enumerate(taps):
        impulse[2 * m] = impulse[46 - 2 * m] = h
    impulse[23] = 65536
    frequency = np.linspace(0, 0.5, points)
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequency, np.arange(47))) @ impulse)
    return frequency, 20 * np.log10(np.maximum(response / impulse.sum(), 1e-12))


def halfband_limits_met(taps):
    frequency, gain = halfband_response(taps)
    ripple = np.abs(gain[frequency <= 0.2085]).max()
    rejection = -gain[frequency >= 0.2915].max()
    return ripple < 0.01 and rejection >= 60


def halfband_dc_output(taps, value):
    halfband = Halfband(taps)
    for _ in range(30):
        halfband.clock(True, (value[0], value[1], value[0], value[1], False))
    return halfband.sum


def tables_equal(first, second):
    return all(list(a) == list(b) for a, b in zip(first, second))


def check_advance_pattern():
    adv = short_run()["adv"]
    assert list(np.flatnonzero(adv[2:13]) + 2) == SPEC_ADVANCES
    assert advance_pattern_errors(adv) == 0
    assert advance_pattern_errors(stimulus["traces"]["workload"]["adv"]) == 0
    assert advance_pattern_errors(short_run(ratio=0xB0000000)["adv"]) > 0


def check_latency():
    trace = stimulus["traces"]["workload"]
    assert epoch_latency(trace) == 28
    assert not trace["dac"][:28].any()
    assert trace["muted"][:28].all() and not trace["muted"][28:].any()

    # the latency must not depend on where E falls in the advance pattern
    for start_phase in range(0, 1 << 32, 1 << 29):
        latencies = set()
        for acc in range(0, 1 << 32, 1 << 30):
            for adv in (False, True):
                run = short_run(start_phase=start_phase, origin={"origin_acc": acc, "origin_adv": adv})
                latencies.add(epoch_latency(run))
        assert len(latencies) == 1 and max(latencies) <= 32
        assert start_phase != 0 or latencies == {28}


def check_epoch_marks():
    marks = np.flatnonzero(stimulus["traces"]["workload"]["x_mark"])
    epochs = len(stimulus["traces"]["workload"]["x_mark"]) // generate_cases.EPOCH_CYCLES
    assert list(marks) == [FIRST_MARKED_X + generate_cases.EPOCH_CYCLES * m for m in range(epochs)]


def check_bypass():
    assert bypass_errors(stimulus["traces"]["bypass"]) == 0
    assert bypass_errors(stimulus["traces"]["workload"]) > 0


def check_bank_swap():
    workload = stimulus["traces"]["workload"]["dac"]
    swap = stimulus["traces"]["swap"]["dac"]

    # earliest DAC cycle that a table read with the new bank can reach
    first_bank_1_sample = generate_cases.EPOCH_CYCLES + 2 + 7 + 5 + X_TO_DAC
    assert np.array_equal(workload[:first_bank_1_sample], swap[:first_bank_1_sample])
    assert np.count_nonzero(np.any(workload != swap, axis=1)) > 1000


def check_offset_binary():
    assert pack_dac(0, 0, 1) == 0x8002000
    assert pack_dac(-8192, 8191, 1) == 0xFFFC000
    assert pack_dac(8191, -8192, 1) == 0x3FFF
    assert pack_dac(-5, 77, 0) == pack_dac(-5, 77)

    # the first marked sample is numerically zero and reads mid-scale
    plain = short_run()
    offset = short_run(offset_binary=1)
    words = port_words(offset)
    assert np.array_equal(plain["dac"], offset["dac"])
    assert not offset["offset_binary"][:28].any() and offset["offset_binary"][28:].all()
    assert words[:28] == [0] * 28 and words[28] == 0x8002000
    assert words[29:] == [word ^ 0x8002000 for word in port_words(plain)[29:]]

    # writes in mid-traffic reach the port at the next epoch's first marked sample
    epoch = generate_cases.EPOCH_CYCLES
    cycles = 3 * epoch
    writes = [(epoch // 2, "offset_binary", 1), (3 * epoch // 2, "offset_binary", 0)]
    switched = short_run(cycles, 3 * generate_cases.CODE_PERIOD + 1, writes)
    steady = short_run(cycles, 3 * generate_cases.CODE_PERIOD + 1)
    expected = np.zeros(cycles, dtype=np.int64)
    expected[epoch + 28:2 * epoch + 28] = 1
    assert np.array_equal(switched["offset_binary"], expected)
    assert np.array_equal(switched["dac"], steady["dac"])
    assert port_words(switched) == [pack_dac(i, q, f) for (i, q), f in zip(steady["dac"], expected)]


def check_lms_unity():
    x = [tuple(int(v) for v in sample) for sample in stimulus["traces"]["workload"]["x"][2000:3024]]
    tables = unity_tables()
    for shift in (0, 1, 14):
        assert tables_equal(lms_pass(x, x, tables, (UNITY, 0), shift), tables)
    assert not tables_equal(lms_pass(x, x, tables, (UNITY - 300, 0), 14), tables)


def check_lms_update_signs():
    tx = [(0, 0), (0, 100), (100, 0)]
    obs = [(0, 0)] * 3
    tables = lms_pass(tx, obs, unity_tables(), (UNITY, 0), 2)
    assert tables[0][0] == (UNITY + 2500, 0)
    assert tables[1][0] == (0, -2500)
    assert tables[2][0] == (0, 0)


def check_halfband_dc_gain():
    assert 2 * sum(HALFBAND_TAPS) + 65536 == 1 << 17
    assert halfband_dc_output(HALFBAND_TAPS, (1000, -777)) == (4000, -3108)
    assert halfband_dc_output(HALFBAND_TAPS, (-2048, 2047)) == (-8192, 8188)

    wrong = list(HALFBAND_TAPS)
    wrong[4] = -775
    assert halfband_dc_output(wrong, (1000, -777)) != (4000, -3108)


def check_halfband_response():
    assert halfband_limits_met(HALFBAND_TAPS)

    wrong = list(HALFBAND_TAPS)
    wrong[1] = 39
    assert not halfband_limits_met(wrong)


def check_phase_table():
    table = stimulus["table"]
    assert all(0 <= p < 8 for bank in table for p in bank)
    assert table[0] != table[1]


def check_vectors_current():
    committed = generate_cases.CASES
    fresh = Path(stimulus["directory"])
    names = sorted(path.name for path in fresh.iterdir())
    assert names == sorted(VECTOR_LINES)

    for name, count in VECTOR_LINES.items():
        lines = (fresh / name).read_text().splitlines()
        assert lines[0] == generate_cases.HEADER
        assert len(lines) == count + 1, name
        committed_file = committed / name
        assert committed_file.is_file(), f"{name} missing"
        assert committed_file.read_text() == (fresh / name).read_text(), f"{name} differs from the model"

    lines = (fresh / "workload_dac.hex").read_text().splitlines()
    lines[5000] = format(int(lines[5000], 16) ^ 1, "07x")
    assert "\n".join(lines) + "\n" != (committed / "workload_dac.hex").read_text()


def main():
    with tempfile.TemporaryDirectory() as directory:
        stimulus["directory"] = directory
        stimulus["table"] = generate_cases.phase_table()
        stimulus["gains"] = generate_cases.workload_gains()
        stimulus["traces"] = generate_cases.generate(directory)

        checks = [(name, function) for name, function in globals().items() if name.startswith("check_")]
        failed = 0
        for name, function in checks:
            try:
                function()
                print(f"ok      {name}")
            except Exception:
                failed += 1
                print(f"FAILED  {name}")
                traceback.print_exc(file=sys.stdout)

    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
