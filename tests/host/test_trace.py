#!/usr/bin/env python3
# ===========================================================================
# test_trace.py : trace readback decoding of known words
# ===========================================================================

import csv
import io
import json
import os
import shutil
import struct
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from hostcmd import command  # noqa: E402

TRACE = command("reader", "trace-decode")
SCRATCH = None


# Words as the trace unit writes them, gap markers with their reference in
# bit 28 and the lost count in 27:0
def row_marker(match, reference, row, count):
    return 1 << 30 | match << 29 | reference << 28 | row << 16 | count


def gap_marker(reference, lost):
    return 2 << 30 | reference << 28 | min(lost, (1 << 28) - 1)


def event(code, microseconds):
    return 3 << 30 | code << 24 | microseconds


def tap(reference, value):
    return reference << 28 | value


FILL = 0x80000000


class TraceCase(unittest.TestCase):
    def decode(self, words, *options, raw=None):
        name = self.id().split(".")[-1]
        path = os.path.join(SCRATCH, name + ".bin")
        with open(path, "wb") as out:
            out.write(raw if raw is not None else struct.pack(f"<{len(words)}I", *words))
        summary_path = os.path.join(SCRATCH, name + ".json")
        result = subprocess.run([*TRACE, path, "--summary", summary_path, *options],
                                capture_output=True, text=True, timeout=60)
        self.messages = result.stderr
        records = list(csv.DictReader(io.StringIO(result.stdout)))
        summary = {}
        if os.path.exists(summary_path):
            with open(summary_path) as listing:
                summary = json.load(listing)
        return result.returncode, records, summary

    def assert_fields(self, record, **expected):
        for key, value in expected.items():
            self.assertEqual(record[key], str(value), f"{key} of {record}")

    def test_pixels_with_gap_and_event(self):
        words = [row_marker(1, 0, 3, 5), 0x1234, 0xABCD, gap_marker(0, 7), 0x0102, event(3, 0x123456), FILL,
                 row_marker(0, 0, 6, 5), 0x00FF]
        code, records, summary = self.decode(words, "--source", "pixels")
        self.assertEqual(code, 0, self.messages)
        self.assertEqual([record["type"] for record in records],
                         ["row_marker", "data", "data", "gap_marker", "data", "event", "fill", "row_marker", "data"])
        self.assert_fields(records[0], word="0x60030005", reference=0, row=3, frame_match=1, count=5)
        self.assert_fields(records[1], reference=0, row=3, position=0, damaged=0, left=0x12, right=0x34)
        self.assert_fields(records[2], position=1, left=0xAB, right=0xCD)
        self.assert_fields(records[3], word="0x80000007", reference=0, lost=7, saturated=0)
        self.assert_fields(records[4], row=3, position=2, damaged=1, left=1, right=2)
        self.assert_fields(records[5], word="0xc3123456", code=3, event="frame drop", timestamp_us=0x123456)
        self.assert_fields(records[6], lost="", reference="")
        self.assert_fields(records[7], row=6, frame_match=0, count=5)
        self.assert_fields(records[8], row=6, position=0, damaged=0, left=0, right=255)
        self.assertEqual((summary["words"], summary["data"], summary["row_marker"], summary["gap_marker"],
                          summary["fill"], summary["event"], summary["lost_left"], summary["lost_right"],
                          summary["damaged_words"]), (9, 4, 2, 1, 1, 1, 7, 0, 1))

    def test_two_references_and_saturation(self):
        words = [row_marker(0, 0, 0, 0xFFFF), tap(0, 0x1FF), row_marker(0, 1, 0, 0xFFFF), tap(1, 0x005),
                 gap_marker(1, 1 << 30), tap(1, 0x006), tap(0, 0x007), gap_marker(0, 3), gap_marker(1, 2)]
        code, records, summary = self.decode(words, "--source", "1")
        self.assertEqual(code, 0, self.messages)
        self.assert_fields(records[1], reference=0, row=0, tap=0x1FF, no_candidate="")
        self.assert_fields(records[2], reference=1, row=0, count=0xFFFF)
        self.assert_fields(records[4], word="0x9fffffff", reference=1, lost=(1 << 28) - 1, saturated=1)
        self.assert_fields(records[5], reference=1, position=1, damaged=1, tap=6)
        self.assert_fields(records[6], reference=0, position=1, damaged=0, tap=7)
        self.assertEqual((summary["lost_left"], summary["lost_right"], summary["saturated_gaps"],
                          summary["gap_marker"]), (3, (1 << 28) - 1 + 2, 1, 3))

    def test_half_and_full_levels(self):
        for source in ("half", "full"):
            words = [row_marker(0, 1, 9, 2), tap(1, 0x200 | 0x1F), tap(1, 0x3F)]
            code, records, _ = self.decode(words, "--source", source)
            self.assertEqual(code, 0, self.messages)
            self.assert_fields(records[1], reference=1, row=9, tap=0x1F, no_candidate=1)
            self.assert_fields(records[2], reference=1, position=1, tap=0x3F, no_candidate=0)

    def test_output_words(self):
        words = [row_marker(0, 0, 63, 1), 0x8123, 0x4005, 0x1100]
        code, records, _ = self.decode(words, "--source", "output")
        self.assertEqual(code, 0, self.messages)
        self.assert_fields(records[1], disparity=0x123, reason=0, valid=1)
        self.assert_fields(records[2], disparity=5, reason=4, valid=0)
        self.assert_fields(records[3], disparity=0x100, reason=1, valid=0)

    def test_without_source(self):
        code, records, _ = self.decode([row_marker(0, 0, 1, 1), 0x1234])
        self.assertEqual(code, 0, self.messages)
        self.assert_fields(records[1], value="0x00001234", left="", tap="")

    def test_event_names(self):
        words = [event(code, code * 1000) for code in (1, 2, 3, 4)]
        code, records, _ = self.decode(words)
        self.assertEqual(code, 0, self.messages)
        self.assertEqual([record["event"] for record in records],
                         ["sensor loss left", "sensor loss right", "frame drop", "underrun or abort"])

    def test_words_that_do_not_parse(self):
        cases = [
            ("gap marker bit 29", [gap_marker(0, 1) | 1 << 29], "bit 29 set"),
            ("row marker bits 27:26", [row_marker(0, 0, 0, 0) | 1 << 26], "bits 27:26 set"),
            ("event code 0", [event(0, 5)], "event code 0"),
            ("event bits 29:28", [event(1, 5) | 1 << 28], "bits 29:28 set"),
            ("output word bit 20", [1 << 20], "bits 29:16 set"),
            ("output reserved bits", [0x0200], "reserved bits 11:9 set"),
        ]
        for name, words, text in cases:
            with self.subTest(name):
                code, _, summary = self.decode(words, "--source", "output")
                self.assertEqual(code, 1, name)
                self.assertEqual(summary["problems"], 1)
                self.assertIn(text, self.messages)
        code, _, _ = self.decode([tap(0, 0x200)], "--source", "coarse")
        self.assertEqual(code, 1)

    def test_partial_word(self):
        code, _, _ = self.decode([], raw=bytes(10))
        self.assertEqual(code, 1)
        self.assertIn("not a whole number of 32-bit words", self.messages)

    def test_byte_order(self):
        code, records, _ = self.decode([], "--source", "pixels", raw=bytes([0x05, 0x00, 0x03, 0x60, 0xCD, 0xAB, 0, 0]))
        self.assertEqual(code, 0, self.messages)
        self.assert_fields(records[0], word="0x60030005", type="row_marker", row=3, count=5)
        self.assert_fields(records[1], left=0xAB, right=0xCD)


def main():
    global SCRATCH
    if len(sys.argv) < 2:
        print("usage: test_trace.py SCRATCH_DIR [unittest options]")
        return 2
    SCRATCH = os.path.abspath(sys.argv[1])
    shutil.rmtree(SCRATCH, ignore_errors=True)
    os.makedirs(SCRATCH)
    program = unittest.main(argv=[sys.argv[0], *sys.argv[2:]], exit=False, verbosity=2)
    if not program.result.testsRun:
        print("FAIL  no test ran")
        return 1
    return 0 if program.result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
