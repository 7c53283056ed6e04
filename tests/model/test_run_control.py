# Run control: arm, stop and trigger meeting in the DFE logic

from model import lcs_model as lcs

ARM = 10
CYCLES = 40


def first(states, value):
    return states.index(value) if value in states else None


def test_trigger_in_first_armed_cycle_is_ignored():
    # trigger in the first cycle after the arm is taken, then once more
    states, refused = lcs.run_control(CYCLES, arm=[ARM], trigger=[ARM + 1])
    print("trigger in the first armed cycle:", states[ARM:ARM + 6])
    assert states[ARM + 1] == "armed" and "running" not in states and refused == []
    states, _ = lcs.run_control(CYCLES, arm=[ARM], trigger=[ARM + 1, ARM + 5])
    assert first(states, "running") == ARM + 7


def test_trigger_in_arm_cycle_is_ignored():
    states, _ = lcs.run_control(CYCLES, arm=[ARM], trigger=[ARM])
    assert states[-1] == "armed"


def test_trigger_one_cycle_later_is_taken():
    states, _ = lcs.run_control(CYCLES, arm=[ARM], trigger=[ARM + 2])
    print("trigger in the second armed cycle:", states[ARM:ARM + 6])
    assert first(states, "running") == ARM + 4


def test_stop_meeting_trigger_wins():
    # take the stop in the cycle that decides on the trigger
    trigger = 20
    states, _ = lcs.run_control(CYCLES, arm=[ARM], stop=[trigger + 1], trigger=[trigger])
    print("stop in the deciding cycle:", states[trigger:trigger + 4])
    assert "running" not in states and states[trigger + 2] == "idle"


def test_earlier_stop_disarms_before_trigger():
    trigger = 20
    states, _ = lcs.run_control(CYCLES, arm=[ARM], stop=[trigger], trigger=[trigger])
    assert "running" not in states and states[-1] == "idle"


def test_later_stop_ends_run_after_its_period():
    # take the stop one cycle after the deciding cycle
    trigger = 20
    states, _ = lcs.run_control(CYCLES, arm=[ARM], stop=[trigger + 2], trigger=[trigger])
    print("stop one cycle later:", states[trigger:trigger + 5])
    assert states[trigger + 2] == "running" and states[trigger + 3] == "stopping"


def test_arm_while_armed_or_running_is_refused():
    states, refused = lcs.run_control(CYCLES, arm=[ARM, ARM + 3, 30], trigger=[ARM + 5])
    assert refused == [ARM + 3, 30] and states[-1] == "running"


def test_stop_and_arm_in_one_write_leave_it_armed():
    states, refused = lcs.run_control(CYCLES, arm=[ARM, 20], stop=[20])
    assert refused == [] and states[21] == "armed"
