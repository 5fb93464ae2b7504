#!/usr/bin/env python3
# ===========================================================================
# test_reader.py : packet reader checks on crafted captures
# ===========================================================================

import csv
import json
import os
import shutil
import struct
import subprocess
import sys
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import packets as pk  # noqa: E402
from hostcmd import command  # noqa: E402

FRAMES = command("reader", "frames")
SCRATCH = None

WIDTH = 16
HEIGHT = 4


def clean_stream(fcs=True, width=WIDTH, height=HEIGHT):
    """Restart status, frame 1, a status packet, frame 3. Returns the
    frames, the words of each frame and the next identification."""
    frames = [pk.status_packet(0, 0, restart=True, fcs=fcs)]
    words = {count: pk.frame_words(count, width, height) for count in (1, 3)}
    data, ident = pk.frame_packets(1, 1, words[1], fcs)
    frames += data
    counters = {"status": 0x03, "sticky": 0x81, "losses_left": 7, "drops_right": 0x01020304,
                "pairs_passed": 12, "frames_forwarded": 1, "frames_aborted": 65535, "rows_broken": 9}
    frames.append(pk.status_packet(ident, 2, counters=counters, fcs=fcs))
    data, ident = pk.frame_packets(ident + 1, 3, words[3], fcs)
    frames += data
    return frames, words, ident


class ReaderCase(unittest.TestCase):
    def run_reader(self, frames, *options, name=None, **pcap):
        folder = os.path.join(SCRATCH, name or self.id().split(".")[-1])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        capture = os.path.join(folder, "capture.pcap")
        pk.write_pcap(capture, frames, **pcap)
        out = os.path.join(folder, "out")
        result = subprocess.run([*FRAMES, capture, "--out", out, *options],
                                capture_output=True, text=True, timeout=300)
        self.output = result.stdout + result.stderr
        summary = {}
        if os.path.exists(os.path.join(out, "summary.json")):
            with open(os.path.join(out, "summary.json")) as listing:
                summary = json.load(listing)
        self.out = out
        return result.returncode, summary

    def outcomes(self):
        with open(os.path.join(self.out, "frames.csv")) as listing:
            return {(int(row["epoch"]), int(row["trigger_count"])): row["outcome"] for row in csv.DictReader(listing)}

    def assert_images(self, name, words):
        disparity, maxval = pk.read_pgm(os.path.join(self.out, name + "_disparity.pgm"))
        self.assertEqual(maxval, 511)
        np.testing.assert_array_equal(disparity, words & 0x1FF)
        valid, maxval = pk.read_pgm(os.path.join(self.out, name + "_valid.pgm"))
        self.assertEqual(maxval, 255)
        np.testing.assert_array_equal(valid, np.where(words >> 15, 255, 0))
        reason, maxval = pk.read_pgm(os.path.join(self.out, name + "_reason.pgm"))
        self.assertEqual(maxval, 7)
        np.testing.assert_array_equal(reason, (words >> 12) & 7)

    def assert_counts(self, summary, **expected):
        for key, value in expected.items():
            self.assertEqual(summary.get(key), value, f"{key} in {summary}\n{self.output}")


# ---------------------------------------------------------------------------
# Clean streams
# ---------------------------------------------------------------------------

class Clean(ReaderCase):
    def test_frames_and_status(self):
        frames, words, _ = clean_stream()
        frames.insert(5, pk.arp_reply())
        code, summary = self.run_reader(frames, "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, fcs=True, width=WIDTH, height=HEIGHT, frames_complete=2, lost=0, reordered=0,
                           duplicated=0, malformed=0, status_packets=2, arp_frames=1, data_packets=16)
        for count, values in words.items():
            self.assert_images(f"frame_0_{count:010d}", values)
        with open(os.path.join(self.out, "status.csv")) as listing:
            rows = list(csv.DictReader(listing))
        self.assertEqual([row["trigger_count"] for row in rows], ["0", "2"])
        self.assertEqual(rows[0]["restart"], "1")
        self.assertEqual((rows[1]["status"], rows[1]["sticky"], rows[1]["losses_left"], rows[1]["drops_right"],
                          rows[1]["pairs_passed"], rows[1]["frames_aborted"], rows[1]["rows_broken"]),
                         ("0x03", "0x81", "7", str(0x01020304), "12", "65535", "9"))

    def test_without_fcs(self):
        frames, words, _ = clean_stream(fcs=False)
        code, summary = self.run_reader(frames, "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, fcs=False, frames_complete=2, malformed=0)
        self.assert_images("frame_0_0000000003", words[3])

    def test_microsecond_big_endian_capture(self):
        frames, words, _ = clean_stream()
        code, summary = self.run_reader(frames, "--strict", nanoseconds=False, big_endian=True)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=2)
        self.assert_images("frame_0_0000000001", words[1])

    def test_identification_wraps(self):
        words = pk.frame_words(8, WIDTH, HEIGHT)
        frames = [pk.status_packet(65530, 7)]
        data, _ = pk.frame_packets(65531, 8, words)
        code, summary = self.run_reader(frames + data, "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=1, lost=0, reordered=0, duplicated=0)
        self.assert_images("frame_0_0000000008", words)

    def test_full_frame(self):
        words = pk.frame_words(41, 1280, 800)
        data, ident = pk.frame_packets(1, 41, words)
        frames = [pk.status_packet(0, 40, restart=True)] + data + [pk.status_packet(ident, 42)]
        code, summary = self.run_reader(frames, "--strict", "--width", "1280", "--height", "800")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, width=1280, height=800, frames_complete=1, data_packets=1600)
        self.assert_images("frame_0_0000000041", words)

    def test_geometry_from_packets(self):
        words = pk.frame_words(2, 1280, 800)
        data, _ = pk.frame_packets(1, 2, words)
        code, summary = self.run_reader([pk.status_packet(0, 0, restart=True)] + data)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, width=1280, height=800, frames_complete=1)

    def test_capture_starts_inside_a_frame(self):
        frames, words, _ = clean_stream()
        code, summary = self.run_reader(frames[4:], "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=1, frames_started_before=1, lost=0)
        self.assert_images("frame_0_0000000003", words[3])

    def test_open_at_the_end(self):
        frames, _, _ = clean_stream()
        code, summary = self.run_reader(frames[:-3], "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=1, frames_open_at_end=1, frames_without_eof=0, lost=0)
        self.assertFalse(os.path.exists(os.path.join(self.out, "frame_0_0000000003_disparity.pgm")))


# ---------------------------------------------------------------------------
# Faults on the way to the host
# ---------------------------------------------------------------------------

class Faults(ReaderCase):
    def test_lost_packet(self):
        frames, words, _ = clean_stream()
        del frames[4]
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, lost=1, frames_complete=1, frames_incomplete=1, malformed=0)
        self.assertIn("identification 4 never arrived", self.output)
        self.assertIn("row/segment 1/1", self.output)
        self.assertEqual(self.outcomes()[(0, 1)], "incomplete")
        self.assertFalse(os.path.exists(os.path.join(self.out, "frame_0_0000000001_disparity.pgm")))
        self.assert_images("frame_0_0000000003", words[3])
        code, _ = self.run_reader(frames, "--strict", name="lost_strict")
        self.assertEqual(code, 3, self.output)

    def test_lost_end_of_frame(self):
        frames, _, _ = clean_stream()
        del frames[8]
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, lost=1, frames_complete=1, frames_without_eof=1)
        self.assertEqual(self.outcomes()[(0, 1)], "no end of frame")

    def test_reordered_packets(self):
        frames, words, _ = clean_stream()
        frames[12], frames[13] = frames[13], frames[12]
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, reordered=1, lost=0, duplicated=0, frames_complete=2)
        self.assertIn("arrived after later packets", self.output)
        self.assert_images("frame_0_0000000003", words[3])
        code, _ = self.run_reader(frames, "--strict", name="reordered_strict")
        self.assertEqual(code, 3, self.output)

    def test_packet_of_another_frame_late(self):
        frames, words, _ = clean_stream()
        late = frames.pop(7)
        frames.insert(12, late)
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, reordered=1, lost=0, frames_complete=2)
        self.assert_images("frame_0_0000000001", words[1])

    def test_duplicated_packet(self):
        frames, words, _ = clean_stream()
        frames.insert(6, frames[5])
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, duplicated=1, lost=0, reordered=0, frames_complete=2)
        self.assertIn("arrived again", self.output)
        self.assert_images("frame_0_0000000001", words[1])
        code, _ = self.run_reader(frames, "--strict", name="duplicated_strict")
        self.assertEqual(code, 3, self.output)

    def test_aborted_frame(self):
        frames, words, ident = clean_stream()
        partial, _ = pk.frame_packets(ident, 5, pk.frame_words(5, WIDTH, HEIGHT))
        frames += partial[:3] + [pk.abort_packet(ident + 3, 5), pk.abort_packet(ident + 4, 7)]
        code, summary = self.run_reader(frames, "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=2, frames_aborted=1, aborts_without_data=1, abort_packets=2)
        self.assertIn("aborted after 3 of 8 segments", self.output)
        self.assertFalse(os.path.exists(os.path.join(self.out, "frame_0_0000000005_disparity.pgm")))

    def test_frame_cut_by_transmit_reset(self):
        frames, words, ident = clean_stream()
        partial, _ = pk.frame_packets(ident, 5, pk.frame_words(5, WIDTH, HEIGHT))
        cut = partial[2][:50] + b"\x00\x01\x02\x03"
        after = pk.frame_words(1, WIDTH, HEIGHT) ^ 0x0005
        data, _ = pk.frame_packets(1, 1, after)
        frames += partial[:2] + [cut, pk.status_packet(0, 0, restart=True)] + data
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, bad_fcs=1, frames_complete=3, frames_without_eof=1, lost=0, malformed=0)
        self.assertEqual(self.outcomes()[(0, 5)], "restart")
        self.assert_images("frame_0_0000000001", words[1])
        self.assert_images("frame_1_0000000001", after)

    def test_count_restarted(self):
        frames, words, ident = clean_stream()
        again = pk.frame_words(1, WIDTH, HEIGHT) ^ 0x0003
        data, _ = pk.frame_packets(ident, 1, again)
        code, summary = self.run_reader(frames + data, "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=3, duplicated=0, order_errors=0)
        self.assert_images("frame_0_0000000001", words[1])
        self.assert_images("frame_0_0000000001_1", again)

    def test_interrupted_frame(self):
        frames, _, ident = clean_stream()
        del frames[7:9]
        for number in range(7, len(frames)):
            frame = bytearray(frames[number])
            frame[18:20] = struct.pack(">H", number)
            frame[24:26] = b"\x00\x00"
            frame[24:26] = struct.pack(">H", pk.ip_checksum(bytes(frame[14:34])))
            frame[-4:] = struct.pack("<I", pk.zlib.crc32(bytes(frame[:-4])))
            frames[number] = bytes(frame)
        code, summary = self.run_reader(frames)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, lost=0, frames_complete=1, frames_without_eof=1)
        self.assertIn("interrupted by trigger count 3", self.output)


# ---------------------------------------------------------------------------
# Coarse range
# ---------------------------------------------------------------------------

def range_stream(top):
    """Restart status and frame 1 with disparities 0 to top, top included."""
    words = pk.frame_words(1, WIDTH, HEIGHT, top)
    words[HEIGHT - 1, WIDTH - 1] = 0x8000 | top
    data, _ = pk.frame_packets(1, 1, words)
    return [pk.status_packet(0, 0, restart=True)] + data, words


class Range(ReaderCase):
    def test_top_of_the_default_range(self):
        frames, words = range_stream(279)
        code, summary = self.run_reader(frames, "--strict")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, coarse_range=70, disparity_top=279, above_range=0, frames_complete=1)
        self.assertIn("range: coarse range 70, disparities 0 to 279, 0 words above", self.output)
        self.assert_images("frame_0_0000000001", words)

    def test_above_the_range(self):
        frames, words = range_stream(279)
        above = int(np.count_nonzero((words & 0x1FF) > 255))
        code, summary = self.run_reader(frames, "--coarse-range", "64", name="above_loose")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, coarse_range=64, disparity_top=255, above_range=above)
        code, summary = self.run_reader(frames, "--strict", "--coarse-range", "64")
        self.assertEqual(code, 3, self.output)
        self.assertIn(f"range: frame 1: {above} words with a disparity above 255, the top of coarse range 64",
                      self.output)
        self.assert_images("frame_0_0000000001", words)

    def test_nine_bits(self):
        frames, words = range_stream(511)
        code, summary = self.run_reader(frames, "--strict", "--coarse-range", "128")
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, coarse_range=128, disparity_top=511, above_range=0)
        self.assert_images("frame_0_0000000001", words)

    def test_range_register(self):
        frames, _ = range_stream(279)
        for value, count in (("0x01170046", 70), ("0x00FF0040", 64), ("0x001F0008", 8)):
            code, summary = self.run_reader(frames, "--range-register", value, name=f"register_{count}")
            self.assertEqual(code, 0, self.output)
            self.assert_counts(summary, coarse_range=count, disparity_top=4 * count - 1)

    def test_bad_range_options(self):
        frames, _ = range_stream(279)
        cases = [(("--range-register", "0x01180046"), "coarse range 70 and top 280 do not agree"),
                 (("--range-register", "0x81170046"), "unused bits set"),
                 (("--range-register", "range"), "expected the RANGE register value"),
                 (("--coarse-range", "7"), "expected a coarse range from 8 to 128"),
                 (("--coarse-range", "70", "--range-register", "0x01170046"), "not allowed with")]
        for number, (options, text) in enumerate(cases):
            code, summary = self.run_reader(frames, *options, name=f"bad_range_{number}")
            self.assertEqual(code, 2, self.output)
            self.assertEqual(summary, {})
            self.assertIn(text, self.output)


# ---------------------------------------------------------------------------
# Packets that do not parse
# ---------------------------------------------------------------------------

def corrupt(frame, offset, value):
    """Changes one byte of a frame with FCS and makes the IPv4 checksum and
    the FCS good again, so only the field itself is wrong."""
    frame = bytearray(frame)
    frame[offset] = value
    frame[24:26] = b"\x00\x00"
    frame[24:26] = struct.pack(">H", pk.ip_checksum(bytes(frame[14:34])))
    frame[-4:] = struct.pack("<I", pk.zlib.crc32(bytes(frame[:-4])))
    return bytes(frame)


class Malformed(ReaderCase):
    def check_malformed(self, frames, text, *options):
        code, summary = self.run_reader(frames, *options)
        self.assertEqual(code, 1, self.output)
        self.assertGreaterEqual(summary.get("malformed", 0), 1, self.output)
        self.assertIn(text, self.output)
        return summary

    def test_bad_magic(self):
        frames, _, _ = clean_stream()
        frames[3] = corrupt(frames[3], 42, 0x00)
        summary = self.check_malformed(frames, "magic 0x0053")
        self.assert_counts(summary, frames_incomplete=1, frames_complete=1)

    def test_bad_version(self):
        frames, _, _ = clean_stream()
        frames[3] = corrupt(frames[3], 44, 3)
        self.check_malformed(frames, "version 3")

    def test_reserved_flag(self):
        frames, _, _ = clean_stream()
        frames[3] = corrupt(frames[3], 45, 0x08)
        self.check_malformed(frames, "flags 0x08")

    def test_abort_and_status(self):
        frames, _, _ = clean_stream()
        frames[0] = corrupt(frames[0], 45, 0x06)
        self.check_malformed(frames, "flags 0x06")

    def test_end_of_frame_in_segment_zero(self):
        frames, _, _ = clean_stream()
        frames[3] = corrupt(frames[3], 45, 0x01)
        self.check_malformed(frames, "end-of-frame flag in segment 0")

    def test_first_column(self):
        frames, _, _ = clean_stream()
        frames[4] = corrupt(frames[4], 55, 9)
        self.check_malformed(frames, "starts at column 9")

    def test_pixel_count(self):
        frames, _, _ = clean_stream()
        frames[3] = corrupt(frames[3], 57, 7)
        self.check_malformed(frames, "with 16 payload bytes")

    def test_ipv4_checksum(self):
        frames, _, _ = clean_stream()
        frame = bytearray(frames[3])
        frame[25] ^= 0x40
        frame[-4:] = struct.pack("<I", pk.zlib.crc32(bytes(frame[:-4])))
        frames[3] = bytes(frame)
        self.check_malformed(frames, "IPv4 header checksum")

    def test_width_option(self):
        frames, _, _ = clean_stream()
        self.check_malformed(frames, "8 pixels in a row of width 32", "--width", "32")

    def test_row_beyond_height(self):
        frames, _, _ = clean_stream()
        self.check_malformed(frames, "end-of-frame flag 1 in row 3", "--height", "8")

    def test_status_payload(self):
        frames, _, _ = clean_stream()
        frames[0] = pk.udp_frame(0, pk.packet_header(pk.STATUS, 0), bytes(36))
        self.check_malformed(frames, "status packet with 36 payload bytes")

    def test_not_a_capture(self):
        folder = os.path.join(SCRATCH, "not_a_capture")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "capture.pcap")
        with open(path, "wb") as out:
            out.write(b"\x0a\x0d\x0d\x0a" + bytes(40))
        result = subprocess.run([*FRAMES, path, "--out", os.path.join(folder, "out")],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("not that of a libpcap file", result.stderr)

    def test_cut_capture(self):
        frames, _, _ = clean_stream()
        code, _ = self.run_reader(frames)
        self.assertEqual(code, 0)
        path = os.path.join(os.path.dirname(self.out), "capture.pcap")
        with open(path, "r+b") as capture:
            capture.truncate(os.path.getsize(path) - 10)
        result = subprocess.run([*FRAMES, path, "--out", self.out],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("the file ends after", result.stderr)


def main():
    global SCRATCH
    if len(sys.argv) < 2:
        print("usage: test_reader.py SCRATCH_DIR [unittest options]")
        return 2
    SCRATCH = os.path.abspath(sys.argv[1])
    shutil.rmtree(SCRATCH, ignore_errors=True)
    os.makedirs(SCRATCH)
    program = unittest.main(argv=[sys.argv[0], *sys.argv[2:]], exit=False, verbosity=2)
    result = program.result
    if not result.testsRun:
        print("FAIL  no test ran")
        return 1
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
