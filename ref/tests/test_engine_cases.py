# ============================================================================
# test_engine_cases.py : two-ladder model cases read into sessions
# ============================================================================

import re

import pytest

from lobref import cases as cases_module
from lobref import formats as F
from lobref.cases import SECOND_LADDER, engine_case_session, parse_engine_cases
from lobref.generate import Builder, GeneratorError
from lobref.session import parse_session

TWO_LADDERS = """\
case two_ladders bid
level 2000 5
ladder 1
level 1999 6
ladder 0
step add 2000 1
ladder 1
step reduce 1999 2
expect 1999 4
ladder 0
expect 2000 6
end
"""


def write_cases(tmp_path, text):
    path = tmp_path / "cases.txt"
    path.write_text(text)
    return str(path)


def line_a_messages(text):
    messages = []
    for frame in parse_session(text).frames:
        if frame.line != 0:
            continue
        verdict, _, body = F.filter_frame(frame.data, F.UDP_PORT_BASE, 0)
        assert verdict == F.FILTER_OK
        messages += body
    return messages


def test_ladder_lines_reach_both_instruments(tmp_path):
    case = parse_engine_cases(write_cases(tmp_path, TWO_LADDERS), ladders=2)["two_ladders"]
    builder = Builder("two_ladders", 5, {"zero_limit": 1})
    engine_case_session(builder, case)
    text = builder.finish()
    first = builder.instrument(0, 0)
    second = builder.instrument(0, SECOND_LADDER)
    assert line_a_messages(text) == [
        (F.MT_ADD, 0, 0, first.code, 2000, 5),
        (F.MT_ADD, 0, 0, second.code, 1999, 6),
        (F.MT_ADD, 0, 0, first.code, 2000, 1),
        (F.MT_REDUCE, 0, 0, second.code, 1999, 2),
    ]


def test_ladder_expectations_are_checked_per_ladder(tmp_path):
    # 2000 holds 6 on ladder 0 only, so the same line on ladder 1 must fail
    text = TWO_LADDERS.replace("expect 1999 4\n", "expect 1999 4\nexpect 2000 6\n")
    case = parse_engine_cases(write_cases(tmp_path, text), ladders=2)["two_ladders"]
    builder = Builder("two_ladders", 5, {"zero_limit": 1})
    engine_case_session(builder, case)
    with pytest.raises(GeneratorError, match="slot %d: the model publishes tick 2000 with 0" % SECOND_LADDER):
        builder.finish()


@pytest.mark.parametrize("text, ladders, line", [
    (TWO_LADDERS.replace("ladder 1\nlevel", "ladder 2\nlevel"), 2, 3),
    (TWO_LADDERS.replace("ladder 1\nlevel", "ladder -1\nlevel"), 2, 3),
    (TWO_LADDERS.replace("ladder 1\nlevel", "ladder\nlevel"), 2, 3),
    ("ladder 1\n" + TWO_LADDERS, 2, 1),
    (TWO_LADDERS + "ladder 0\n", 2, 13),
    (TWO_LADDERS, 1, 3),
])
def test_bad_ladder_line_names_file_and_line(tmp_path, text, ladders, line):
    path = write_cases(tmp_path, text)
    with pytest.raises(GeneratorError, match="^%s:%d: cannot read 'ladder" % (re.escape(path), line)):
        parse_engine_cases(path, ladders)


def test_ladder_file_cases_become_sessions():
    from lobref.sessions import SESSIONS
    cases = parse_engine_cases(cases_module.LADDER_CASES, ladders=2)
    assert cases and all(name in SESSIONS for name in cases)
    assert all(case.ladders == 2 for case in cases.values())


def test_case_name_in_both_files_is_refused(tmp_path, monkeypatch):
    text = TWO_LADDERS.replace("two_ladders", "engine_refill_race_2")
    monkeypatch.setattr(cases_module, "LADDER_CASES", write_cases(tmp_path, text))
    with pytest.raises(GeneratorError, match="engine_refill_race_2 is also in another case file"):
        cases_module.engine_sessions()
