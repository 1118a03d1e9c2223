import filecmp
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l2_ref
from l2_ref import READ, WRITE, FILL, EVICT, INVALIDATE, OKAY, MISS, DIRTY, ERROR, FLUSH_ID

HERE = os.path.dirname(os.path.abspath(__file__))
LINE = [0x11, 0x22, 0x33, 0x44]
OTHER = [0x55, 0x66, 0x77, 0x88]


def address(set_index, tag, slice_index=2):
    return l2_ref.line_address(tag, set_index, slice_index)


def statuses(response):
    return [status for _, status, _ in response]


def test_entry_parity():
    entry = l2_ref.make_entry(0x1ABCDEF, 1, 1)
    assert l2_ref.entry_parity_ok(entry)
    assert entry >> 28 == 0
    assert not l2_ref.entry_parity_ok(entry ^ (1 << l2_ref.PARITY_BIT))
    assert not l2_ref.entry_parity_ok(entry ^ 1)


def test_opcode_table():
    model = l2_ref.SliceModel(2)
    line = address(3, 7)
    assert model.access(READ, line, 1) == [(1, MISS, 0)]
    assert model.access(WRITE, line, 2, LINE) == [(2, MISS, 0)]
    assert model.access(FILL, line, 3, LINE) == [(3, OKAY, 0)]
    assert model.access(READ, line, 4) == [(4, OKAY, beat) for beat in LINE]
    assert model.access(WRITE, line, 5, OTHER) == [(5, OKAY, 0)]
    assert model.access(EVICT, line, 6) == [(6, DIRTY, beat) for beat in OTHER]
    assert model.access(EVICT, line, 7) == [(7, MISS, 0)]
    assert model.access(FILL, line, 8, LINE) == [(8, OKAY, 0)]
    assert model.access(EVICT, line, 9) == [(9, OKAY, 0)]
    assert model.access(INVALIDATE, line, 10) == [(10, MISS, 0)]
    assert model.access(11, line, 11) == [(11, ERROR, 0)]
    assert (model.access_count, model.hit_count, model.miss_count) == (11, 4, 6)


def test_fill_in_place_and_victims():
    model = l2_ref.SliceModel(2)
    for tag in range(8):
        header = model.access(FILL, address(0, tag), 0, LINE)[0][2]
        assert header == tag << 42
    model.access(WRITE, address(0, 0), 0, OTHER)
    assert model.access(FILL, address(0, 0), 1, LINE) == [(1, OKAY, 0)]
    assert l2_ref.entry_dirty(model.tags[0][0]) == 0

    # after touching ways 0..7 in order the tree names way 0 as least recent
    model.access(WRITE, address(0, 0), 0, OTHER)
    for tag in range(1, 8):
        model.access(READ, address(0, tag), 0)
    response = model.access(FILL, address(0, 9), 2, LINE)
    assert response[0] == (2, OKAY, l2_ref.fill_header(address(0, 0), 1, 1, 0))
    assert response[1:] == [(2, DIRTY, beat) for beat in OTHER]
    response = model.access(FILL, address(0, 10), 3, LINE)
    assert response == [(3, OKAY, l2_ref.fill_header(address(0, 4), 1, 0, 4))]


def test_plru_half_capacity():
    plru = l2_ref.TreePlru()
    assert plru.victim(False) == 0
    plru.touch(0)
    assert plru.victim(False) == 4
    assert plru.victim(True) == 2


def test_parity_error_and_repair():
    model = l2_ref.SliceModel(2)
    for tag in range(3):
        model.access(FILL, address(5, tag), 0, LINE)
    model.access(WRITE, address(5, 1), 0, OTHER)
    model.inject_parity(2)
    model.access(FILL, address(5, 3), 0, LINE)
    assert model.access(READ, address(5, 0), 1) == [(1, ERROR, 0)]
    assert model.access(WRITE, address(5, 1), 2, LINE) == [(2, ERROR, 0)]
    assert model.access(EVICT, address(5, 1), 3) == [(3, ERROR, 0)]
    assert model.access(INVALIDATE, address(5, 9), 4) == [(4, ERROR, 0)]
    assert model.parity_errors == 4
    assert model.access(READ, address(5, 2), 5) == [(5, MISS, 0)]
    assert model.access(EVICT, address(5, 1), 6) == [(6, DIRTY, beat) for beat in OTHER]
    assert (model.hit_count, model.miss_count) == (2, 5)


def test_flush_writes_back_dirty_lines_once():
    model = l2_ref.SliceModel(6)
    for tag in range(8):
        model.access(FILL, address(9, tag, 6), 0, LINE)
    model.access(WRITE, address(9, 5, 6), 0, OTHER)
    model.access(WRITE, address(9, 7, 6), 0, OTHER)
    model.inject_parity(6)
    model.access(WRITE, address(9, 4, 6), 0, OTHER)
    model.inject_parity(1)
    response = model.shrink()
    headers = [data for request_id, status, data in response if status == OKAY]
    assert all(request_id == FLUSH_ID for request_id, _, _ in response)
    assert statuses(response).count(DIRTY) == 12
    assert [(header >> 42) & 7 for header in headers] == [4, 5, 7]
    assert all((header >> 6) & 7 == 6 and (header >> 40) & 3 == 3 for header in headers)
    assert model.parity_errors == 1
    assert model.shrink() == []
    assert model.access(READ, address(9, 0, 6), 1) == [(1, OKAY, beat) for beat in LINE]
    assert model.access(READ, address(0, 0, 6), 2) == [(2, ERROR, 0)]


def test_bist_flushes_everything():
    model = l2_ref.SliceModel(1)
    for tag in range(8):
        model.access(FILL, address(tag, tag, 1), 0, LINE)
        model.access(WRITE, address(tag, tag, 1), 0, OTHER)
    response = model.bist()
    assert statuses(response).count(DIRTY) == 32
    assert model.dirty_lines() == []
    assert model.access(READ, address(3, 3, 1), 1) == [(1, MISS, 0)]


def test_pairs_on_one_line():
    # second response of each pair from a clean line, as in the interface's table
    expected = {
        (WRITE, READ): [OKAY] * 4,
        (WRITE, EVICT): [DIRTY] * 4,
        (EVICT, READ): [MISS],
        (INVALIDATE, FILL): [OKAY],
        (EVICT, INVALIDATE): [MISS],
        (FILL, EVICT): [OKAY],
    }
    for (first, second), result in expected.items():
        model = l2_ref.SliceModel(0)
        line = address(1, 1)
        model.access(FILL, line, 0, LINE)
        model.access(first, line, 1, OTHER)
        assert statuses(model.access(second, line, 2, OTHER)) == result


def test_generated_cases_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = os.path.join(HERE, "..", "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        assert filecmp.cmp(tmp_path / name, os.path.join(committed, name), shallow=False), name


def test_vector_files_match_the_model():
    folder = os.path.join(HERE, "..", "tests", "cases")
    names = sorted(name for name in os.listdir(folder)
                   if name.endswith(".txt") and name.startswith(("slice_", "murphi_")))
    assert names
    for name in names:
        requests, expected = l2_ref.read_case_file(os.path.join(folder, name))
        model = l2_ref.SliceModel((requests[0][1] >> 6) & 7)
        responses = []
        for opcode, address, request_id, beats in requests:
            responses += model.access(opcode, address, request_id, beats)
        if expected:
            assert responses == expected, name
