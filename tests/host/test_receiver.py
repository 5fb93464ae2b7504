#!/usr/bin/env python3
# ===========================================================================
# test_receiver.py : live receiver checks on crafted datagrams
# ===========================================================================

import json
import os
import shutil
import socket
import subprocess
import sys
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import packets as pk  # noqa: E402
from hostcmd import command, start_receiver  # noqa: E402

REPLAY = [sys.executable, os.path.join(HERE, "udp_replay.py")]
SCRATCH = None

WIDTH = 16
HEIGHT = 4
LIMIT_S = 20


class Stream:
    """Crafted datagrams in sending order, with the status counters that the
    link side would send."""

    def __init__(self):
        self.frames = []
        self.words = {}
        self.ident = 0
        self.forwarded = 0
        self.aborted = 0

    def status(self, count, restart=False, **counters):
        values = {"frames_forwarded": self.forwarded, "frames_aborted": self.aborted}
        values.update(counters)
        self.frames.append(pk.status_packet(self.ident, count, restart, values))
        self.ident += 1
        return self

    def frame(self, count, packets=None):
        words = pk.frame_words(count, WIDTH, HEIGHT)
        self.words[count] = words
        data, self.ident = pk.frame_packets(self.ident, count, words)
        if packets is None:
            self.forwarded += 1
        self.frames += data[:packets]
        return self

    def abort(self, count):
        self.frames.append(pk.abort_packet(self.ident, count))
        self.ident += 1
        self.aborted += 1
        return self


def standard():
    """Restart, then frames 1 to 4 each followed by a status packet: frame 2
    is datagrams 10 to 17, the status packet after it datagram 18."""
    stream = Stream().status(0, restart=True)
    for count in range(1, 5):
        stream.frame(count).status(count)
    return stream


class ReceiverCase(unittest.TestCase):
    def receive(self, stream, stop, drops=(), options=(), name=None):
        folder = os.path.join(SCRATCH, name or self.id().split(".")[-1])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        capture = os.path.join(folder, "capture.pcap")
        pk.write_pcap(capture, stream.frames)
        self.capture = capture
        self.out = os.path.join(folder, "out")
        log_path = os.path.join(folder, "receiver.log")
        receiver, port = start_receiver(["--out", self.out, "--frames", str(stop), "--seconds", str(LIMIT_S),
                                         *options], log_path)
        self.assertIsNotNone(port, "the receiver printed no port")
        drop = ["--drop", ",".join(str(index) for index in drops)] if drops else []
        replay = subprocess.run([*REPLAY, capture, "--port", str(port), *drop], capture_output=True, text=True,
                                timeout=60)
        self.assertEqual(replay.returncode, 0, replay.stderr)
        code = receiver.wait(timeout=LIMIT_S + 30)
        with open(log_path) as log:
            self.output = log.read()
        with open(os.path.join(self.out, "summary.json")) as listing:
            summary = json.load(listing)
        return code, summary

    def assert_counts(self, summary, **expected):
        for key, value in expected.items():
            self.assertEqual(summary.get(key), value, f"{key} in {summary}\n{self.output}")

    def assert_images(self, name, words):
        disparity, maxval = pk.read_pgm(os.path.join(self.out, name + "_disparity.pgm"))
        self.assertEqual(maxval, 511)
        np.testing.assert_array_equal(disparity, words & 0x1FF)
        valid, _ = pk.read_pgm(os.path.join(self.out, name + "_valid.pgm"))
        np.testing.assert_array_equal(valid, np.where(words >> 15, 255, 0))
        reason, _ = pk.read_pgm(os.path.join(self.out, name + "_reason.pgm"))
        np.testing.assert_array_equal(reason, (words >> 12) & 7)

    def assert_like_reader(self):
        """Images of the receiver byte for byte equal to those of the pcap
        reader on the same capture, under the same names."""
        reader_out = self.out + "_reader"
        run = subprocess.run([*command("reader", "frames"), self.capture, "--out", reader_out],
                             capture_output=True, text=True, timeout=60)
        self.assertIn(run.returncode, (0, 3), run.stdout + run.stderr)
        images = sorted(name for name in os.listdir(reader_out) if name.endswith(".pgm"))
        self.assertEqual(images, sorted(name for name in os.listdir(self.out) if name.endswith(".pgm")))
        for name in images:
            with open(os.path.join(reader_out, name), "rb") as first:
                with open(os.path.join(self.out, name), "rb") as second:
                    self.assertEqual(first.read(), second.read(), name)


# ---------------------------------------------------------------------------
# Streams without loss
# ---------------------------------------------------------------------------

class Clean(ReceiverCase):
    def test_frames_and_status(self):
        stream = standard()
        code, summary = self.receive(stream, 4)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, width=WIDTH, height=HEIGHT, frames_complete=4, data_packets=32,
                           status_packets=4, packets_lost=0, frames_lost=0, aborts_lost=0, status_lost=0,
                           unresolved=0, malformed=0, order=0)
        for count in range(1, 5):
            self.assert_images(f"frame_0_{count:010d}", stream.words[count])
        self.assertRegex(self.output, r"frame 3: 4 rows, 0 packets lost, [\d.]+ Mb/s, [\d.]+ frames/s\n")
        self.assertRegex(self.output, r"receive: UDP port \d+, receive buffer \d+ bytes granted")
        self.assert_like_reader()

    def test_status_fields(self):
        stream = standard()
        stream.frames[9] = pk.status_packet(0, 1, counters={"status": 0x03, "sticky": 0x81, "losses_left": 7,
                                                            "drops_right": 0x01020304, "frames_forwarded": 1,
                                                            "frames_aborted": 0, "rows_broken": 9})
        code, _ = self.receive(stream, 4)
        self.assertEqual(code, 0, self.output)
        with open(os.path.join(self.out, "status.csv")) as listing:
            rows = listing.read().splitlines()
        self.assertEqual(rows[2].split(",")[1:], ["1", "0x03", "0x81", "0", "0", "7", "0", "0", "16909060", "0", "0",
                                                   "0", "1", "0", "9"])
        self.assertIn("status: trigger count 1: STATUS 0x03, STICKY 0x81, losses 7/0, drops 0/16909060, untagged 0/0, "
                      "pairs passed 0, frames forwarded 1, aborted 0, rows broken 9", self.output)

    def test_aborted_frames(self):
        stream = Stream().status(0, restart=True).frame(1).status(1).frame(2, packets=3).abort(2).abort(3)
        stream.status(2).frame(4).status(3).frame(5)
        code, summary = self.receive(stream, 4)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=3, frames_aborted=1, abort_packets=2, aborts_without_data=1,
                           aborts_lost=0, packets_lost=0)
        self.assertIn("frame 2: 1 rows, 0 packets lost", self.output)

    def test_restart_inside_a_frame(self):
        stream = Stream().status(0, restart=True).frame(1).status(1).frame(2, packets=5)
        stream.forwarded = 0
        stream.status(0, restart=True).frame(1).status(1).frame(2)
        code, summary = self.receive(stream, 4)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_complete=3, frames_closed_by_restart=1, packets_lost=0, unresolved=0)
        self.assertTrue(os.path.exists(os.path.join(self.out, "frame_1_0000000002_disparity.pgm")))
        self.assert_like_reader()

    def test_started_before_the_receiver(self):
        stream = standard()
        stream.frames = stream.frames[13:]
        code, summary = self.receive(stream, 3)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, frames_started_before_the_receiver=1, frames_complete=2, packets_lost=0)

    def test_full_frame(self):
        stream = Stream().status(0, restart=True)
        words = pk.frame_words(1, 1280, 800)
        data, stream.ident = pk.frame_packets(1, 1, words)
        stream.frames += data
        code, summary = self.receive(stream, 1)
        self.assertEqual(code, 0, self.output)
        self.assert_counts(summary, width=1280, height=800, frames_complete=1, data_packets=1600)
        self.assert_images("frame_0_0000000001", words)


# ---------------------------------------------------------------------------
# Datagrams dropped on purpose
# ---------------------------------------------------------------------------

class Dropped(ReceiverCase):
    def check_loss(self, drops, stop, lines, stream=None, **expected):
        code, summary = self.receive(stream or standard(), stop, drops)
        self.assertEqual(code, 1, self.output)
        counts = {"packets_lost": 0, "frames_lost": 0, "aborts_lost": 0, "status_lost": 0, "unresolved": 0,
                  "malformed": 0, "order": 0}
        counts.update(expected)
        self.assert_counts(summary, **counts)
        for line in lines:
            self.assertIn(line, self.output)
        return summary

    def test_data_packet(self):
        summary = self.check_loss([12], 4, ["lost: trigger count 2: 1 data packet before row 1 segment 1 never "
                                            "arrived", "frame 2: 3 rows, 1 packets lost"], packets_lost=1)
        self.assert_counts(summary, frames_incomplete=1, frames_complete=3)

    def test_first_packet(self):
        self.check_loss([10], 4, ["lost: trigger count 2: 1 data packet before row 0 segment 1"], packets_lost=1)

    def test_end_of_frame(self):
        self.check_loss([17], 4, ["lost: trigger count 2: end of frame never arrived",
                                  "no end of frame (interrupted by trigger count 3)"], packets_lost=1, frames_lost=1)

    def test_end_of_frame_and_status(self):
        self.check_loss([17, 18], 4, ["lost: trigger count 2: end of frame never arrived",
                                      "lost: status packet of trigger count 2 never arrived"],
                        packets_lost=1, frames_lost=1, status_lost=1)

    def test_end_of_frame_and_rows_before(self):
        self.check_loss([15, 16, 17], 4, ["lost: trigger count 2: end of frame and 2 packets before it never arrived"],
                        packets_lost=3, frames_lost=1)

    def test_whole_frame(self):
        self.check_loss(range(10, 18), 3, ["lost: 1 frame forwarded before the status packet of trigger count 2 "
                                           "never arrived (8 data packets)"], packets_lost=8, frames_lost=1)

    def test_status_packet(self):
        self.check_loss([18], 4, ["lost: status packet of trigger count 2 never arrived"], status_lost=1)

    def test_abort_packet(self):
        stream = Stream().status(0, restart=True).frame(1).status(1).frame(2, packets=3).abort(2)
        stream.status(2).frame(3).status(3).frame(4)
        self.check_loss([13], 4, ["lost: trigger count 2: abort packet never arrived"], stream=stream, aborts_lost=1)

    def test_abort_without_data(self):
        stream = Stream().status(0, restart=True).frame(1).status(1).abort(2).frame(3).status(2).frame(4)
        self.check_loss([10], 3, ["lost: 1 abort packet sent before the status packet of trigger count 2 never "
                                  "arrived"], stream=stream, aborts_lost=1)

    def test_end_without_status(self):
        self.check_loss([35, 36], 4, ["unresolved: trigger count 4: ended without end of frame or abort, no status "
                                  "packet followed"], stream=standard().frame(5), unresolved=1)


# ---------------------------------------------------------------------------
# Bad input and usage
# ---------------------------------------------------------------------------

class BadInput(ReceiverCase):
    def test_counters_disagree(self):
        stream = standard()
        stream.frames[18] = pk.status_packet(0, 2, counters={"frames_forwarded": 1})
        code, summary = self.receive(stream, 4)
        self.assertEqual(code, 1, self.output)
        self.assert_counts(summary, counter_problems=1)
        self.assertIn("counters: status packet of trigger count 2: 0 frames forwarded and 0 aborted since the last "
                      "one, 1 end-of-frame and 0 abort packets received", self.output)

    def test_malformed_datagram(self):
        folder = os.path.join(SCRATCH, "malformed")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        self.out = os.path.join(folder, "out")
        log_path = os.path.join(folder, "receiver.log")
        receiver, port = start_receiver(["--out", self.out, "--seconds", "1"], log_path)
        self.assertIsNotNone(port)
        with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as sender:
            sender.sendto(pk.packet_header(0, 1, 0, 0, 0, 8, magic=0x4854) + bytes(16), ("127.0.0.1", port))
            sender.sendto(pk.packet_header(0, 1, 0, 0, 0, 8) + bytes(14), ("127.0.0.1", port))
        code = receiver.wait(timeout=30)
        with open(log_path) as log:
            self.output = log.read()
        self.assertEqual(code, 1, self.output)
        self.assertIn("packet header magic 0x4854 version 2", self.output)
        self.assertIn("data packet of 8 pixels with 14 payload bytes", self.output)

    def test_above_the_range(self):
        stream = standard()
        code, summary = self.receive(stream, 4, options=["--range-register", "0x00FF0040"])
        above = int(sum(np.count_nonzero((stream.words[count] & 0x1FF) > 255) for count in range(1, 5)))
        self.assertGreater(above, 0)
        self.assertEqual(code, 1, self.output)
        self.assert_counts(summary, above_range=above, coarse_range=64, disparity_top=255)

    def test_no_datagram(self):
        folder = os.path.join(SCRATCH, "no_datagram")
        os.makedirs(folder, exist_ok=True)
        receiver, port = start_receiver(["--seconds", "0.5"], os.path.join(folder, "receiver.log"))
        self.assertIsNotNone(port)
        self.assertEqual(receiver.wait(timeout=30), 1)

    def test_usage(self):
        for options, code in ((["--frames", "0"], 2), (["--range-register", "0x01180046"], 2)):
            run = subprocess.run([*command("receiver", "receive"), *options], capture_output=True, text=True,
                                 timeout=30)
            self.assertEqual(run.returncode, code, run.stderr)

    def test_port_in_use(self):
        with socket.socket(socket.AF_INET, socket.SOCK_DGRAM) as holder:
            holder.bind(("", 0))
            run = subprocess.run([*command("receiver", "receive"), "--port", str(holder.getsockname()[1]),
                                  "--seconds", "1"], capture_output=True, text=True, timeout=30)
        self.assertEqual(run.returncode, 4, run.stdout + run.stderr)
        self.assertIn("Address already in use", run.stderr)


def main():
    global SCRATCH
    if len(sys.argv) < 2:
        print("usage: test_receiver.py SCRATCH_DIR [unittest options]")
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
