import subprocess

import pytest

import search_cases as cases

RTL_FILES = [cases.RTL / name for name in (
    "search_array.v", "profile_bank.v", "zone_search.v", "merge_report.v")]


@pytest.mark.parametrize("offsets", [21, 23])
def test_lint(offsets):
    command = ["verilator", "--lint-only", "-Wall", "-I" + str(cases.RTL / "generated"),
               "--top-module", "search_array", f"-GOFFSETS={offsets}"]
    result = subprocess.run(command + [str(f) for f in RTL_FILES], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("offsets", [21, 23])
def test_reports_match_model(offsets):
    occasions = cases.build(offsets, seed=1)
    folder = cases.BUILD / f"reports_o{offsets}"
    reports, freed = cases.run(folder, occasions, offsets)
    problems = cases.compare(reports, freed, cases.expected_reports(occasions, offsets))
    assert not problems, "\n".join(problems)


def test_revisit_check_fires():
    offsets = 21
    occasions = cases.build(offsets, seed=1)[:1]
    folder = cases.BUILD / "revisit_early"
    count = cases.write_case(folder, occasions, offsets)
    result = cases.simulate(folder, offsets, len(occasions), count, ["+revisit_early"])
    assert result.returncode != 0
    assert "revisited after" in result.stdout + result.stderr


def test_busy_check_fires():
    offsets = 21
    occasions = cases.build(offsets, seed=1)[:3]
    folder = cases.BUILD / "busy_ignored"
    count = cases.write_case(folder, occasions, offsets)
    result = cases.simulate(folder, offsets, len(occasions), count, ["+busy_ignored"])
    assert result.returncode != 0
    assert "accumulation into busy slot" in result.stdout + result.stderr


def test_checker_rejects_bad_output():
    offsets = 21
    occasions = cases.build(offsets, seed=1)[:3]
    expected = cases.expected_reports(occasions, offsets)
    freed = [0, 1, 2]
    assert cases.compare([list(r) for r in expected], freed, expected) == []

    changed = [list(r) for r in expected]
    changed[1][9] ^= 1 << 4
    assert cases.compare(changed, freed, expected)
    assert cases.compare(expected[:2], freed, expected)
    assert cases.compare(expected, [0, 2, 1], expected)

    text = "".join(f"{int(i == len(r) - 1)} {w:08x}\n" for r in expected for i, w in enumerate(r))
    assert cases.parse_words(text)[0] == expected
    with pytest.raises(ValueError):
        cases.parse_words(text + "0 12345678\n")
    with pytest.raises(ValueError):
        cases.parse_words(text.replace("1 ", "x ", 1))
