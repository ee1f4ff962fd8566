# Steps beside the pass

import threading
import time

import pytest

from pwrec.run import Beside


def test_side_step_returns_its_value_at_join():
    print("a side step's value comes back where it is joined")
    beside = Beside()
    started = threading.Event()

    def step(value):
        started.set()
        time.sleep(0.2)
        return value * 2

    join = beside.start("double", step, 21)
    assert started.wait(5)
    assert join() == 42
    beside.close()


def test_side_step_error_is_raised_at_join():
    print("a side step that fails raises its own error where it is joined")
    beside = Beside()

    def step():
        raise RuntimeError("timer 3 ended")

    join = beside.start("failing", step)
    with pytest.raises(RuntimeError, match="timer 3 ended"):
        join()
    beside.close()


def test_close_waits_for_every_step():
    print("close waits for a step that nothing joined, as after a failed pass")
    beside = Beside()
    finished = []

    def step():
        time.sleep(0.3)
        finished.append(True)

    beside.start("slow", step)
    beside.close()
    assert finished == [True]
