import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import generate  # noqa: E402
import jtb_model  # noqa: E402
from jtb_model import (  # noqa: E402
    CLOSE_UNMATCHED,
    DEPTH_OVERFLOW,
    OPEN_AT_END,
    STRING_OPEN,
    TYPE_MISMATCH,
    build_tape,
)

NONE = 0xFFFFFFFF


def scalar(char, length, offset):
    return ord(char) << 56 | length << 32 | offset


def opened(char, index, count=0):
    return ord(char) << 56 | count << 32 | index


def closed(char, index):
    return ord(char) << 56 | index


def tape(document, counts=False):
    result = build_tape(document, counts)
    return result.entries, result.errors


def without_counts(entries):
    return [entry & ~(0xFFFFFF << 32) if entry >> 56 in b"{[" else entry for entry in entries]


# tokens and entry fields

def test_array_of_scalars():
    document = b'[1,"ab",true]'
    expected = [
        opened("[", 4),
        scalar("1", 1, 1),
        scalar('"', 4, 3),
        scalar("t", 4, 8),
        closed("]", 0),
    ]
    assert tape(document) == (expected, 0)

    expected[0] = opened("[", 4, 3)
    assert tape(document, counts=True) == (expected, 0)


def test_token_classes():
    document = b'tru 1.2.3\t"a""b"\r\n-x\\y,:z'
    expected = [
        scalar("t", 3, 0),
        scalar("1", 5, 4),
        scalar('"', 3, 10),
        scalar('"', 3, 13),
        scalar("-", 4, 18),
        scalar("z", 1, 24),
    ]
    assert tape(document) == (expected, 0)


def test_scalar_ends_at_bracket_and_quote():
    document = b'[1]12"ab"'
    expected = [
        opened("[", 2, 1),
        scalar("1", 1, 1),
        closed("]", 0),
        scalar("1", 2, 3),
        scalar('"', 4, 5),
    ]
    assert tape(document, counts=True) == (expected, 0)


def test_empty_strings():
    document = b'["",""""]'
    expected = [
        opened("[", 4, 3),
        scalar('"', 2, 1),
        scalar('"', 2, 4),
        scalar('"', 2, 6),
        closed("]", 0),
    ]
    assert tape(document, counts=True) == (expected, 0)


def test_escapes():
    document = b'"a\\"b" "\\\\" "\\\\\\"x" 7'
    expected = [
        scalar('"', 6, 0),
        scalar('"', 4, 7),
        scalar('"', 7, 12),
        scalar("7", 1, 20),
    ]
    assert tape(document) == (expected, 0)


def test_escape_takes_any_byte():
    document = b'"\\\n\\a[" ]'
    expected = [scalar('"', 7, 0), closed("]", NONE)]
    assert tape(document) == (expected, CLOSE_UNMATCHED)


def test_brackets_inside_string_are_text():
    document = b'["{[}]"]'
    expected = [opened("[", 2, 1), scalar('"', 6, 1), closed("]", 0)]
    assert tape(document, counts=True) == (expected, 0)


def test_token_across_chunk_boundary():
    document = b" " * 510 + b'"abcd"' + b" " * 504 + b"12345"
    expected = [scalar('"', 6, 510), scalar("1", 5, 1020)]
    assert tape(document) == (expected, 0)


def test_length_saturates():
    document = b'"' + b"a" * (1 << 24) + b'" 1'
    expected = [scalar('"', 0xFFFFFF, 0), scalar("1", 1, (1 << 24) + 3)]
    assert tape(document) == (expected, 0)


# document end

def test_string_open_at_end():
    expected = [opened("[", NONE), scalar('"', 4, 1)]
    assert tape(b'["abc', counts=True) == (expected, STRING_OPEN | OPEN_AT_END)


def test_escape_pending_at_end():
    assert tape(b'"ab\\') == ([scalar('"', 4, 0)], STRING_OPEN)


def test_scalar_at_end():
    expected = [opened("[", NONE), scalar("1", 1, 1), scalar("2", 1, 3)]
    assert tape(b"[1,2", counts=True) == (expected, OPEN_AT_END)


def test_open_at_end_keeps_inner_pairs():
    expected = [opened("[", NONE), opened("[", 2), closed("]", 1)]
    assert tape(b"[[]", counts=True) == (expected, OPEN_AT_END)


def test_empty_document():
    result = build_tape(b"", True)
    assert result.entries == []
    assert result.errors == 0
    assert result.chunks == []


# matching

def test_close_at_depth_zero():
    expected = [scalar("1", 1, 0), closed("]", NONE), closed("]", NONE)]
    assert tape(b"1]]") == (expected, CLOSE_UNMATCHED)

    expected = [opened("[", 1), closed("]", 0), closed("]", NONE)]
    assert tape(b"[]]") == (expected, CLOSE_UNMATCHED)


def test_type_mismatch_in_chunk():
    assert tape(b"[}") == ([opened("[", 1), closed("}", 0)], TYPE_MISMATCH)

    expected = [opened("{", 3), opened("[", 2), closed("}", 1), closed("]", 0)]
    assert tape(b"{[}]") == (expected, TYPE_MISMATCH)


def test_type_mismatch_across_chunks():
    document = b"{" + b" " * 511 + b"]"
    assert tape(document) == ([opened("{", 1), closed("]", 0)], TYPE_MISMATCH)


def test_leftover_closes_before_opens():
    document = b"[" + b" " * 511 + b"][" + b" " * 510 + b"]"
    expected = [
        opened("[", 1),
        closed("]", 0),
        opened("[", 3),
        closed("]", 2),
    ]
    result = build_tape(document, False)
    assert (result.entries, result.errors) == (expected, 0)

    summaries = [(chunk.entries, chunk.closes, chunk.opens) for chunk in result.chunks]
    assert summaries == [(1, 0, 1), (2, 1, 1), (1, 1, 0)]


def test_exactly_1024_levels():
    document = b"[" * 1024 + b"]" * 1024
    expected = [opened("[", 2047 - index) for index in range(1024)]
    expected += [closed("]", 2047 - index) for index in range(1024, 2048)]
    result = build_tape(document, False)
    assert (result.entries, result.errors) == (expected, 0)
    assert result.max_depth == 1024


def test_depth_overflow():
    # entry 1024 is the 1,025th leftover open, and 1025 and 1026 pair
    # inside chunk 2 although they lie deeper
    document = b"[" * 1024 + b"[[]" + b" " * 509 + b"]" * 1025
    expected = [opened("[", 2051 - index, 1) for index in range(1024)]
    expected.append(opened("[", NONE))
    expected.append(opened("[", 1026))
    expected.append(closed("]", 1025))
    expected.append(closed("]", NONE))
    expected += [closed("]", 2051 - index) for index in range(1028, 2052)]
    assert tape(document, counts=True) == (expected, DEPTH_OVERFLOW)


# element counts

def test_object_counts_halved():
    document = b'{"a":1,"b":[2,3],"c":{}}'
    expected = [
        opened("{", 11, 3),
        scalar('"', 3, 1),
        scalar("1", 1, 5),
        scalar('"', 3, 7),
        opened("[", 7, 2),
        scalar("2", 1, 12),
        scalar("3", 1, 14),
        closed("]", 4),
        scalar('"', 3, 17),
        opened("{", 10, 0),
        closed("}", 9),
        closed("}", 0),
    ]
    assert tape(document, counts=True) == (expected, 0)
    assert tape(document, counts=False) == (without_counts(expected), 0)


def test_odd_object_count_rounds_down():
    entries, errors = tape(b'{"a":1,"b"}', counts=True)
    assert entries[0] == opened("{", 4, 1)
    assert errors == 0


def test_count_across_chunks():
    document = b"[" + b"1," * 300 + b"1]"
    expected = [opened("[", 302, 301)]
    expected += [scalar("1", 1, 1 + 2 * index) for index in range(301)]
    expected.append(closed("]", 0))
    assert tape(document, counts=True) == (expected, 0)


def test_count_above_1024():
    document = b"[" + b"0," * 1100 + b"0]"
    entries, errors = tape(document, counts=True)
    assert entries[0] == opened("[", 1102, 1101)
    assert errors == 0


def test_count_with_inner_container_across_chunks():
    document = b"[" + b" " * 500 + b"[1,2," + b" " * 20 + b"3],4]"
    expected = [
        opened("[", 7, 2),
        opened("[", 5, 3),
        scalar("1", 1, 502),
        scalar("2", 1, 504),
        scalar("3", 1, 526),
        closed("]", 1),
        scalar("4", 1, 529),
        closed("]", 0),
    ]
    assert tape(document, counts=True) == (expected, 0)


def test_count_saturates(monkeypatch):
    assert jtb_model.COUNT_MAX == (1 << 24) - 1

    # a small limit stands in for 2^24 - 1, which needs a 32 MB document
    monkeypatch.setattr(jtb_model, "COUNT_MAX", 3)
    assert tape(b"[1,2,3,4,5]", counts=True)[0][0] == opened("[", 6, 3)
    assert tape(b'{"a":1,"b":2,"c":3,"d":4}', counts=True)[0][0] == opened("{", 9, 3)
    assert tape(b'{"a":1,"b":2,"c":3}', counts=True)[0][0] == opened("{", 7, 3)
    assert tape(b'{"a":1,"b":2}', counts=True)[0][0] == opened("{", 5, 2)


# generated cases

def test_cases_are_current(tmp_path):
    generate.write_cases(tmp_path, quiet=True)
    stored = ROOT / "tests" / "cases"

    # other checks keep their own inputs beside the documents
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in stored.iterdir() if (path / "doc.hex").exists())

    for name in names:
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        assert files == sorted(path.name for path in (stored / name).iterdir())
        for file in files:
            assert filecmp.cmp(tmp_path / name / file, stored / name / file, shallow=False), f"{name}/{file}"


@pytest.mark.parametrize("name", sorted(generate.CASES))
def test_counts_off_is_base_tape(name):
    document = generate.CASES[name]()
    on = build_tape(document, True)
    off = build_tape(document, False)
    assert without_counts(on.entries) == off.entries
    assert on.errors == off.errors
