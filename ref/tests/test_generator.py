# ============================================================================
# test_generator.py : determinism and frames of generated sessions
# ============================================================================

import math

import pytest

from lobref import formats as F
from lobref.generate import GeneratorError
from lobref.session import parse_session
from lobref.sessions import SESSIONS, generate, read_catalogue
from synth import close_timing_builder


@pytest.fixture(scope="module")
def two_group():
    return generate("two_group_refill")[0]


def test_same_seed_same_session(two_group):
    assert generate("two_group_refill")[0] == two_group


def test_other_seed_other_session(two_group):
    assert generate("two_group_refill", seed=99)[0] != two_group


def test_catalogue_matches_generators():
    entries = read_catalogue()
    assert sorted(entries) == sorted(SESSIONS)
    full_length = ["arbiter_no_hold", "arbiter_no_latch", "arbiter_no_resequence",
                   "flood_sram_path_long", "mixed_long", "sparse_top_removal_long",
                   "sparse_two_ladders_long", "sparse_three_ladders_long",
                   "sparse_all_ladders_long", "hole_one_ladder_long", "hole_two_ladders_long",
                   "hole_three_ladders_long", "hole_all_ladders_long"]
    assert sorted(name for name, entry in entries.items() if entry["long"]) == sorted(
        full_length + [name + "_g7" for name in full_length] +
        ["flood_sram_path_g7", "monitor_readback_g7", "spare_edge_toggle_g7",
         "sparse_top_removal_g7", "walk_fill_linerate_g7", "sparse_two_ladders_g7",
         "sparse_three_ladders_g7", "sparse_far_change_g7", "sparse_port_share_g7",
         "sparse_all_ladders_g7", "hole_one_ladder_g7", "hole_two_ladders_g7",
         "hole_three_ladders_g7", "hole_all_ladders_g7"])


def test_frames_and_spacing(two_group):
    session = parse_session(two_group)
    assert all(-100 <= ppm <= 100 for ppm in session.clocks.values())
    last_end = {}
    for frame in session.frames:
        assert F.fcs_ok(frame.data)
        assert F.ip_checksum(frame.data[14:34]) == 0
        verdict, seq, messages = F.filter_frame(frame.data, 20000 + frame.line // 2, frame.line // 2)
        assert verdict == F.FILTER_OK
        ppm = session.clocks["rx%d" % frame.line]
        if frame.line in last_end:
            assert frame.start >= last_end[frame.line]
        last_end[frame.line] = frame.start + math.ceil(
            (len(frame.data) + 20) * 8 / (1 + ppm * 1e-6))


def test_table_load(two_group):
    session = parse_session(two_group)
    commits = [access for access in session.config if access.address & 0xFFF == F.SEG_COMMIT]
    assert sorted(access.data for access in commits) == sorted(list(range(F.SLOTS_DEFAULT)) * 2)
    first = min(frame.start for frame in session.frames)
    assert first >= 20000 + 600 * len(session.config)


def test_reads_have_model_values(two_group):
    session = parse_session(two_group)
    reads = {access.address: access.data for access in session.accesses if not access.write}
    assert reads[F.REG_ID] == F.BRIDGE_ID
    assert reads[F.seg_base(0) + F.SEG_GAPS] == 0
    assert reads[F.rx_base(0) + F.RX_DATAGRAMS] > 0


def test_close_timing_is_refused():
    with pytest.raises(GeneratorError):
        close_timing_builder().finish()


def test_engine_case_expectations_are_checked(tmp_path):
    from lobref.cases import engine_case_session, parse_engine_cases
    from lobref.generate import Builder
    path = tmp_path / "cases.txt"
    path.write_text("case wrong_expect bid\nlevel 2000..1991 5\nlevel 1400 5\n"
                    "step reduce 2000 5\nrace refill 1400 1\nstep add 1500 2\n"
                    "expect 1500 2\nexpect 1400 0\nend\n")
    case = parse_engine_cases(str(path))["wrong_expect"]
    builder = Builder("wrong_expect", 3, {"zero_limit": 1})
    engine_case_session(builder, case)
    builder.finish()
    case.expects.append((0, 1991, 4))
    builder = Builder("wrong_expect", 3, {"zero_limit": 1})
    engine_case_session(builder, case)
    with pytest.raises(GeneratorError):
        builder.finish()
