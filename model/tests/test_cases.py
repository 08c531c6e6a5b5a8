"""Committed testbench cases."""

import pytest

import gen_cases

CASES = gen_cases.CASES


def lines(name, file):
    return (CASES / name / file).read_text().split()


@pytest.mark.parametrize("name", list(gen_cases.SCENARIOS))
def test_case_file_lengths(name):
    setup = [int(value, 16) for value in lines(name, "setup.hex")]
    assert len(setup) == 8
    samples, count = setup[2], setup[7]
    assert setup[3] == 0
    assert len(lines(name, "tx.hex")) == 4 * samples
    assert len(lines(name, "rx.hex")) == 4 * samples
    assert len(lines(name, "cancel.hex")) == 4 * count
    events = lines(name, "events.hex")
    responses = lines(name, "responses.hex")
    total = int(events[0], 16)
    assert len(events) == 3 * total + 1
    assert len(responses) == 2 * total + 1
    assert int(responses[0], 16) == total
    cycles = [int(events[1 + 3 * e], 16) for e in range(total)]
    assert cycles == sorted(cycles)


def test_committed_cases_match_the_generator(monkeypatch):
    monkeypatch.setattr("sys.argv", ["gen_cases.py", "--check"])
    assert gen_cases.main() == 0
