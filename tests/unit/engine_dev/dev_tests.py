"""Engine development tests, run by naming this file to pytest."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run  # noqa: E402


def test_lint():
    assert run.lint() == 0


def test_root_gen():
    assert run.test_root_gen() == 0


@pytest.mark.parametrize("engine, offsets", [(0, 21), (3, 23)])
def test_engine(engine, offsets):
    assert run.test_engine(engine, offsets, "rtl") == 0


@pytest.mark.parametrize("offsets", [21, 23])
def test_array_short(offsets):
    assert run.test_array(offsets, "rtl", short=True) == 0


def test_array():
    assert run.test_array(21, "rtl") == 0
