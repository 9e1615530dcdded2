# Unit benches against designs with the faults they are written for

import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import unit_sim  # noqa: E402

XBAR_BLOCKED = "blocked = blocked | (order_grant[first][(first + earlier) % NUM_LANES] & conflict[(first + rank) % NUM_LANES][(first + earlier) % NUM_LANES]);"


def simulator():
    return unit_sim.simulator_command(os.environ.get("UNIT_SIMULATOR"))


def stand_in(tmp_path, path, old, new, count=1):
    text = (ROOT / path).read_text()
    assert text.count(old) == count, f"{path} no longer holds the line this test changes"
    changed = tmp_path / Path(path).name
    changed.write_text(text.replace(old, new))
    return {path: changed}


def test_benches_pass(tmp_path):
    assert unit_sim.run_bench("xbar", simulator(), tmp_path)
    assert unit_sim.run_bench("tap", simulator(), tmp_path)
    assert unit_sim.run_bench("skid", simulator(), tmp_path)
    assert unit_sim.run_bench("result", simulator(), tmp_path)


def test_xbar_lanes_that_cancel_each_other(tmp_path):
    # Every lane that shares a macro with another requester loses, so neither is granted
    replace = stand_in(tmp_path, "rtl/vrc_xbar.sv",
                       "for (int earlier = 0; earlier < rank; earlier++) begin\n          " + XBAR_BLOCKED,
                       "for (int earlier = 0; earlier < NUM_LANES; earlier++) begin\n          "
                       "blocked = blocked | ((earlier != rank) & active[(first + earlier) % NUM_LANES]"
                       " & conflict[(first + rank) % NUM_LANES][(first + earlier) % NUM_LANES]);")
    assert not unit_sim.run_bench("xbar", simulator(), tmp_path, replace)


def test_xbar_priority_that_never_rotates(tmp_path):
    replace = stand_in(tmp_path, "rtl/vrc_xbar.sv",
                       "first_lane <= {first_lane[NUM_LANES-2:0], first_lane[NUM_LANES-1]};",
                       "first_lane <= first_lane;")
    assert not unit_sim.run_bench("xbar", simulator(), tmp_path, replace)


def test_tap_with_synchronous_reset(tmp_path):
    # With tck stopped, flops reset only on a tck edge keep their power-up values
    replace = stand_in(tmp_path, "rtl/vrc_tap.sv", "always_ff @(posedge tck or negedge trst_n)",
                       "always_ff @(posedge tck)", count=3)
    assert not unit_sim.run_bench("tap", simulator(), tmp_path, replace)


def test_skid_ready_with_spare_entry_full(tmp_path):
    # Ready after a cycle without a transfer no longer waits for the spare entry to drain
    replace = stand_in(tmp_path, "rtl/vrc_skid_buffer.sv",
                       "assign ready_idle = enable & !(closed & !reopen) & !(spare_valid & !head_load);",
                       "assign ready_idle = enable & !(closed & !reopen);")
    assert not unit_sim.run_bench("skid", simulator(), tmp_path, replace)


def test_skid_survivor_term_is_never_needed(tmp_path):
    # The mutant that drops !spare_valid from ready_taken reaches the same states and passes
    replace = stand_in(tmp_path, "rtl/vrc_skid_buffer.sv",
                       "!in_close & head_load & !spare_valid;", "!in_close & head_load;")
    assert unit_sim.run_bench("skid", simulator(), tmp_path, replace)


def test_result_last_flag_on_two_beats(tmp_path):
    # Beats 254 and 255 both carry the last flag, so two tiles seem to end in consecutive cycles
    replace = stand_in(tmp_path, "rtl/vrc_result_out.sv", "capture_last <= (read_addr == 8'd255);",
                       "capture_last <= (read_addr[7:1] == 7'h7F);")
    assert not unit_sim.run_bench("result", simulator(), tmp_path, replace)


def test_missing_simulator_fails(tmp_path):
    with pytest.raises(FileNotFoundError):
        unit_sim.run_bench("tap", ["no-such-simulator"], tmp_path)
