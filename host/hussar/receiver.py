# ===========================================================================
# receiver.py : live receiver of the UDP output stream
# ===========================================================================

import argparse
import csv
import json
import os
import queue
import socket
import struct
import sys
import threading
import time

import numpy as np

from .decode import (COARSE_RANGE, FLAG_ABORT, FLAG_EOF, FLAG_STATUS, HEADER_BYTES, MAX_ROWS, Malformed, decode_header,
                     frame_name, status_fields, write_images)
from .reader import add_range_options

EXIT_LOSS      = 1
EXIT_USAGE     = 2
EXIT_SOCKET    = 4

DEFAULT_PORT   = 5000
BUFFER_REQUEST = 64 << 20
DATAGRAM_LIMIT = 2048
POLL_SECONDS   = 0.2
MESSAGE_LIMIT  = 20
WRITE_QUEUE    = 32

STATUS_COLUMNS = ["time_s", "trigger_count", "status", "sticky", "restart", "stale", "losses_left", "losses_right",
                  "drops_left", "drops_right", "untagged_left", "untagged_right", "pairs_passed", "frames_forwarded",
                  "frames_aborted", "rows_broken"]
FRAME_COLUMNS = ["epoch", "trigger_count", "repeat", "outcome", "rows", "packets", "packets_lost", "files"]


class Frame:
    def __init__(self, epoch, count, repeat, size, now):
        self.epoch = epoch
        self.count = count
        self.repeat = repeat
        self.buffer = bytearray(size)
        self.next = 0
        self.last = -1
        self.received = 0
        self.rows = 0
        self.lost = 0
        self.started = now
        self.outcome = None
        self.late_start = False
        self.files = ""


class Receiver:
    def __init__(self, out=None, coarse_range=COARSE_RANGE, quiet=False):
        self.out = out
        self.coarse_range = coarse_range
        self.disparity_top = 4 * coarse_range - 1
        self.quiet = quiet
        self.width = None
        self.height = None
        self.epoch = 0
        self.frame = None
        self.frames = []
        self.frames_ended = 0
        self.status_rows = []
        self.lock = threading.Lock()
        self.shown = {}
        self.start = time.monotonic()
        self.first_time = None
        self.last_time = None
        self.line_time = None
        self.line_packets = 0
        self.counts = {name: 0 for name in ["datagrams", "data", "abort", "status", "malformed", "order",
                                            "packets_lost", "frames_lost", "aborts_lost", "status_lost",
                                            "unresolved", "aborts_without_data", "above_range", "word_problems",
                                            "counter_problems"]}

        # Status reconciliation
        self.baseline = None
        self.status_count = None
        self.ends_seen = 0
        self.aborts_seen = 0
        self.pending = []
        self.deferred = None
        self.status_flags = None

        self.images = queue.Queue(WRITE_QUEUE)
        self.writer = None
        if out:
            self.writer = threading.Thread(target=self.write_loop, daemon=True)
            self.writer.start()

    # -----------------------------------------------------------------------
    # Messages
    # -----------------------------------------------------------------------

    def say(self, text):
        with self.lock:
            print(text, flush=True)

    def report(self, category, text):
        shown = self.shown.get(category, 0)
        self.shown[category] = shown + 1
        if shown < MESSAGE_LIMIT:
            self.say(f"{category}: {text}")
        elif shown == MESSAGE_LIMIT:
            self.say(f"{category}: further {category} lines are not shown")

    # -----------------------------------------------------------------------
    # Datagrams
    # -----------------------------------------------------------------------

    def take(self, view, length, now):
        self.counts["datagrams"] += 1
        try:
            flags, count, row, segment, _, pixels = decode_header(view, length)
            if flags & FLAG_STATUS:
                self.status(count, status_fields(view[HEADER_BYTES:length]), now)
            elif flags & FLAG_ABORT:
                self.abort(count, now)
            else:
                self.data(flags, count, row, segment, pixels, view, length, now)
        except Malformed as problem:
            self.counts["malformed"] += 1
            self.report("malformed", f"datagram {self.counts['datagrams'] - 1} of {length} bytes: {problem}")

    def data(self, flags, count, row, segment, pixels, view, length, now):
        if self.width is None:
            self.width = 2 * pixels
        if 2 * pixels != self.width:
            raise Malformed(f"{pixels} pixels in a row of width {self.width}")
        height = self.height
        if height is not None and (row >= height or bool(flags & FLAG_EOF) != (row == height - 1 and segment == 1)):
            raise Malformed(f"row {row} segment {segment} with end-of-frame flag {flags & FLAG_EOF} in a frame "
                            f"of height {height}")
        self.counts["data"] += 1
        place = 2 * row + segment

        # Frame of the packet
        frame = self.frame
        if frame is None or count != frame.count or (frame.outcome is not None and place == 0):
            if frame is not None and frame.outcome is None:
                self.unfinished(frame, f"interrupted by trigger count {count}")
            repeat = frame.repeat + 1 if frame is not None and count == frame.count else 0
            frame = Frame(self.epoch, count, repeat, (height or MAX_ROWS) * self.width * 2, now)
            if place and not self.frames:
                frame.late_start = True
                frame.next = place
            self.frame = frame
            self.frames.append(frame)
        elif frame.outcome is not None:
            self.counts["order"] += 1
            self.report("order", f"trigger count {count} row {row} segment {segment} arrives after its frame "
                                 f"ended ({frame.outcome}), dropped")
            return
        elif self.deferred:
            self.resolve(True)

        # Place in the frame
        if place < frame.next:
            self.counts["order"] += 1
            self.report("order", f"trigger count {count} row {row} segment {segment} arrives after row "
                                 f"{(frame.next - 1) // 2} segment {(frame.next - 1) % 2}, dropped")
            return
        if place > frame.next:
            gap = place - frame.next
            frame.lost += gap
            self.counts["packets_lost"] += gap
            self.report("lost", f"trigger count {count}: {gap} data packet{'s' if gap > 1 else ''} before row "
                                f"{row} segment {segment} never arrived")
        offset = place * pixels * 2
        frame.buffer[offset:offset + 2 * pixels] = view[HEADER_BYTES:length]
        if segment and frame.last == place - 1:
            frame.rows += 1
        frame.last = place
        frame.next = place + 1
        frame.received += 1

        if flags & FLAG_EOF:
            if height is None:
                self.height = row + 1
                del frame.buffer[self.height * self.width * 2:]
            self.ends_seen += 1
            self.end(frame, "complete" if not frame.lost and not frame.late_start else
                     "started before the receiver" if not frame.lost else "incomplete", now)

    def abort(self, count, now):
        self.counts["abort"] += 1
        self.aborts_seen += 1
        frame = self.frame
        if frame is not None and frame.count == count:
            if frame.outcome is None:
                if self.deferred:
                    self.resolve(True)
                self.end(frame, "aborted", now)
                return
            if frame.outcome != "aborted":
                self.counts["order"] += 1
                self.report("order", f"abort packet of trigger count {count} for a frame that has ended "
                                     f"({frame.outcome})")
                return
        if frame is not None and frame.outcome is None:
            self.unfinished(frame, f"interrupted by the abort packet of trigger count {count}")
        self.counts["aborts_without_data"] += 1

    def status(self, count, fields, now):
        self.counts["status"] += 1
        row = {"time_s": f"{now - self.start:.6f}", "trigger_count": count}
        row.update(fields)
        row["status"] = f"0x{fields['status']:02x}"
        row["sticky"] = f"0x{fields['sticky']:02x}"
        self.status_rows.append(row)

        # Flags shown when they change
        flags = (fields["status"], fields["sticky"], fields["restart"], fields["stale"])
        if flags != self.status_flags:
            self.status_flags = flags
            self.report("status", describe_status(count, fields))

        # Restart: the link side lost its state and its counters
        if fields["restart"]:
            frame = self.frame
            if self.deferred:
                self.resolve(False, "closed by restart")
            elif frame is not None and frame.outcome is None:
                self.end(frame, "closed by restart", now)
            for frame in self.pending:
                self.counts["unresolved"] += 1
                self.report("unresolved", f"trigger count {frame.count}: ended without end of frame or abort "
                                          "before the restart")
            if self.counts["datagrams"] > 1:
                self.epoch += 1
            self.frame = None
            self.rebase(count, fields)
            return

        # Status packets lost, from the trigger count
        if self.status_count is not None:
            step = (count - self.status_count) & 0xFFFFFFFF
            if 1 < step < 0x80000000:
                self.counts["status_lost"] += step - 1
                self.report("lost", f"status packets of trigger counts {self.status_count + 1} to {count - 1} "
                                    "never arrived" if step > 2 else
                                    f"status packet of trigger count {count - 1} never arrived")
        if self.baseline is None:
            for frame in self.pending:
                self.counts["unresolved"] += 1
                self.report("unresolved", f"trigger count {frame.count}: ended without end of frame or abort "
                                          "before the first status packet")
            self.rebase(count, fields)
            return
        self.reconcile(count, fields, now)

    def rebase(self, count, fields):
        self.baseline = fields
        self.status_count = count
        self.ends_seen = 0
        self.aborts_seen = 0
        self.pending = []

    def reconcile(self, count, fields, now):
        """Frames and abort packets that the link side sent since the last
        status packet and that did not arrive."""
        forwarded = (fields["frames_forwarded"] - self.baseline["frames_forwarded"]) & 0xFFFFFFFF
        aborted = (fields["frames_aborted"] - self.baseline["frames_aborted"]) & 0xFFFF
        ends_lost = forwarded - self.ends_seen
        aborts_lost = aborted - self.aborts_seen
        if ends_lost < 0 or aborts_lost < 0 or forwarded >= 0x80000000 or aborted >= 0x8000:
            self.counts["counter_problems"] += 1
            self.report("counters", f"status packet of trigger count {count}: {forwarded} frames forwarded and "
                                    f"{aborted} aborted since the last one, {self.ends_seen} end-of-frame and "
                                    f"{self.aborts_seen} abort packets received")
            self.rebase(count, fields)
            return

        self.counts["frames_lost"] += ends_lost
        self.counts["aborts_lost"] += aborts_lost
        for frame in self.pending:
            if ends_lost:
                ends_lost -= 1
                self.tail_lost(frame)
            elif aborts_lost:
                aborts_lost -= 1
                self.abort_lost(frame)
                frame.outcome = "aborted"
            else:
                self.counts["unresolved"] += 1
                self.report("unresolved", f"trigger count {frame.count}: ended without end of frame or abort, "
                                          "and the status packet counts neither")

        # With a frame open, what remains can be its own end or whole frames
        # before it, which only its next packet tells apart
        frame = self.frame
        if (ends_lost or aborts_lost) and frame is not None and frame.outcome is None:
            if self.deferred:
                ends_lost += self.deferred[1]
                aborts_lost += self.deferred[2]
            self.deferred = (frame, ends_lost, aborts_lost, count)
        else:
            self.whole_lost(ends_lost, aborts_lost, count)
        self.rebase(count, fields)

    def resolve(self, continued, reason=None):
        frame, ends_lost, aborts_lost, count = self.deferred
        self.deferred = None
        if not continued:
            if ends_lost:
                ends_lost -= 1
                self.tail_lost(frame)
                outcome = "no end of frame"
            else:
                aborts_lost -= 1
                self.abort_lost(frame)
                outcome = "aborted"
            self.end(frame, outcome, time.monotonic(), reason or f"ended before the status packet of trigger count "
                                                                  f"{count}")
        self.whole_lost(ends_lost, aborts_lost, count)

    def tail_lost(self, frame):
        tail = 2 * self.height - frame.next if self.height else 0
        frame.lost += tail
        self.counts["packets_lost"] += tail
        self.report("lost", f"trigger count {frame.count}: end of frame and {tail - 1} packets before it never "
                            "arrived" if tail > 1 else f"trigger count {frame.count}: end of frame never arrived")

    def abort_lost(self, frame):
        self.report("lost", f"trigger count {frame.count}: abort packet never arrived")

    def whole_lost(self, ends_lost, aborts_lost, count):
        if ends_lost:
            packets = ends_lost * 2 * self.height if self.height else 0
            self.counts["packets_lost"] += packets
            self.report("lost", f"{ends_lost} frame{'s' if ends_lost > 1 else ''} forwarded before the status "
                                f"packet of trigger count {count} never arrived ({packets} data packets)")
        if aborts_lost:
            self.report("lost", f"{aborts_lost} abort packet{'s' if aborts_lost > 1 else ''} sent before the "
                                f"status packet of trigger count {count} never arrived")

    # -----------------------------------------------------------------------
    # Frame ends
    # -----------------------------------------------------------------------

    def unfinished(self, frame, reason):
        if self.deferred and self.deferred[0] is frame:
            self.resolve(False, reason)
        else:
            self.pending.append(frame)
            self.end(frame, "no end of frame", time.monotonic(), reason)

    def end(self, frame, outcome, now, reason=None):
        frame.outcome = outcome
        self.frames_ended += 1
        if outcome == "complete" and self.out:
            words = np.frombuffer(frame.buffer, dtype=">u2").reshape(self.height, self.width)
            self.images.put((frame, words))
        frame.buffer = None

        packets = self.counts["data"] - self.line_packets
        since = now - (self.line_time if self.line_time is not None else frame.started)
        self.line_time = now
        self.line_packets = self.counts["data"]
        if self.quiet:
            return
        rate = packets * self.width * 8 / since / 1e6 if since > 0 else 0.0
        frames = 1 / since if since > 0 else 0.0
        text = f"frame {frame.count}: {frame.rows} rows, {frame.lost} packets lost, {rate:.1f} Mb/s, " \
               f"{frames:.1f} frames/s"
        if outcome != "complete":
            text += f", {outcome}" + (f" ({reason})" if reason else "")
        self.say(text)

    def write_loop(self):
        while True:
            item = self.images.get()
            if item is None:
                return
            frame, words = item
            name = frame_name(frame.epoch, frame.count, frame.repeat)
            reserved, inconsistent, above = write_images(os.path.join(self.out, name), words, self.disparity_top)
            frame.files = name
            if reserved or inconsistent:
                self.counts["word_problems"] += 1
                self.report("word", f"frame {frame.count}: {reserved} words with reserved bits set, {inconsistent} "
                                    "with a valid bit that disagrees with the reason")
            if above:
                self.counts["above_range"] += above
                self.report("range", f"frame {frame.count}: {above} words with a disparity above "
                                     f"{self.disparity_top}, the top of coarse range {self.coarse_range}")

    def finish(self):
        if self.deferred:
            self.resolve(False)
        frame = self.frame
        if frame is not None and frame.outcome is None:
            frame.outcome = "open at end"
            frame.buffer = None
        for frame in self.pending:
            self.counts["unresolved"] += 1
            self.report("unresolved", f"trigger count {frame.count}: ended without end of frame or abort, no "
                                      "status packet followed")
        self.pending = []
        if self.writer:
            self.images.put(None)
            self.writer.join()

    def losses(self):
        counts = self.counts
        return counts["packets_lost"] + counts["frames_lost"] + counts["aborts_lost"] + counts["status_lost"] + \
            counts["unresolved"]

    def problems(self):
        counts = self.counts
        return counts["malformed"] + counts["order"] + counts["counter_problems"] + counts["above_range"] + \
            counts["word_problems"]

    def tally(self):
        outcomes = {}
        for frame in self.frames:
            outcomes[frame.outcome] = outcomes.get(frame.outcome, 0) + 1
        return outcomes


def describe_status(count, fields):
    flags = [name for name in ("restart", "stale") if fields[name]]
    return (f"trigger count {count}: STATUS 0x{fields['status']:02x}, STICKY 0x{fields['sticky']:02x}"
            + "".join(f", {flag}" for flag in flags) +
            f", losses {fields['losses_left']}/{fields['losses_right']}, drops {fields['drops_left']}/"
            f"{fields['drops_right']}, untagged {fields['untagged_left']}/{fields['untagged_right']}, pairs passed "
            f"{fields['pairs_passed']}, frames forwarded {fields['frames_forwarded']}, aborted "
            f"{fields['frames_aborted']}, rows broken {fields['rows_broken']}")


# ---------------------------------------------------------------------------
# Socket
# ---------------------------------------------------------------------------

def open_socket(port):
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, BUFFER_REQUEST)
    sock.bind(("", port))

    # The wait limit is the kernel's receive timeout. A Python socket timeout
    # polls before every receive, a second system call for each datagram.
    seconds = int(POLL_SECONDS)
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_RCVTIMEO,
                    struct.pack("ll", seconds, int((POLL_SECONDS - seconds) * 1e6)))
    return sock


def kernel_drops(sock):
    """Datagrams that the kernel dropped at this socket, from /proc/net/udp,
    or None where that table is not readable."""
    inode = os.fstat(sock.fileno()).st_ino
    try:
        with open("/proc/net/udp") as table:
            lines = table.read().splitlines()[1:]
    except OSError:
        return None
    for line in lines:
        fields = line.split()
        if len(fields) >= 13 and fields[9] == str(inode):
            return int(fields[12])
    return None


def receive_loop(receiver, sock, frames, deadline):
    buffer = bytearray(DATAGRAM_LIMIT)
    view = memoryview(buffer)
    receive = sock.recv_into
    take = receiver.take
    clock = time.monotonic
    while True:
        try:
            length = receive(buffer)
        except BlockingIOError:
            now = clock()
            if deadline is not None and now >= deadline:
                return
            continue
        now = clock()
        if receiver.first_time is None:
            receiver.first_time = now
        receiver.last_time = now
        take(view, length, now)
        if frames is not None and receiver.frames_ended >= frames:
            return
        if deadline is not None and now >= deadline:
            return


# ---------------------------------------------------------------------------
# Command
# ---------------------------------------------------------------------------

def receive_command(args):
    coarse_range = args.coarse_range if args.coarse_range is not None else COARSE_RANGE
    if args.out:
        try:
            os.makedirs(args.out, exist_ok=True)
        except OSError as problem:
            print(f"hussar: {problem}", file=sys.stderr)
            return EXIT_USAGE
    try:
        sock = open_socket(args.port)
    except OSError as problem:
        print(f"hussar: UDP port {args.port}: {problem}", file=sys.stderr)
        return EXIT_SOCKET
    granted = sock.getsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF)
    port = sock.getsockname()[1]
    print(f"receive: UDP port {port}, receive buffer {granted} bytes granted of {BUFFER_REQUEST} requested",
          flush=True)

    receiver = Receiver(args.out, coarse_range, args.quiet)
    deadline = receiver.start + args.seconds if args.seconds is not None else None
    try:
        receive_loop(receiver, sock, args.frames, deadline)
    except KeyboardInterrupt:
        pass
    receiver.finish()
    drops = kernel_drops(sock)
    sock.close()

    counts = receiver.counts
    outcomes = receiver.tally()
    active = (receiver.last_time - receiver.first_time) if counts["datagrams"] > 1 else 0.0
    rate = counts["data"] * (receiver.width or 0) * 8 / active / 1e6 if active > 0 else 0.0
    summary = {"port": port, "receive_buffer": granted, "kernel_drops": drops, "seconds": round(active, 6),
               "width": receiver.width, "height": receiver.height, "rate_mbps": round(rate, 3),
               "coarse_range": coarse_range, "disparity_top": receiver.disparity_top}
    summary.update({f"{name}_packets" if name in ("data", "abort", "status") else name: value
                    for name, value in counts.items()})
    summary.update({"frames_" + outcome.replace(" ", "_"): number for outcome, number in outcomes.items()})
    summary["frames_ended"] = receiver.frames_ended

    if args.out:
        rows = [{"epoch": frame.epoch, "trigger_count": frame.count, "repeat": frame.repeat,
                 "outcome": frame.outcome, "rows": frame.rows, "packets": frame.received,
                 "packets_lost": frame.lost, "files": frame.files} for frame in receiver.frames]
        with open(os.path.join(args.out, "frames.csv"), "w", newline="") as listing:
            writer = csv.DictWriter(listing, fieldnames=FRAME_COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
        with open(os.path.join(args.out, "status.csv"), "w", newline="") as listing:
            writer = csv.DictWriter(listing, fieldnames=STATUS_COLUMNS)
            writer.writeheader()
            writer.writerows(receiver.status_rows)
        with open(os.path.join(args.out, "summary.json"), "w") as listing:
            json.dump(summary, listing, indent=1)
            listing.write("\n")

    print(f"received: {counts['datagrams']} datagrams ({counts['data']} data, {counts['abort']} abort, "
          f"{counts['status']} status, {counts['malformed']} malformed) in {active:.3f} s, {rate:.1f} Mb/s of "
          f"pixels, {receiver.width or 0} x {receiver.height or 0}")
    print(f"frames: {receiver.frames_ended} ended, {outcomes.get('complete', 0)} complete, "
          f"{outcomes.get('incomplete', 0)} incomplete, {outcomes.get('aborted', 0)} aborted, "
          f"{outcomes.get('no end of frame', 0)} without end of frame, {outcomes.get('closed by restart', 0)} "
          f"closed by restart, {outcomes.get('open at end', 0)} open at the end, "
          f"{outcomes.get('started before the receiver', 0)} started before the receiver")
    print(f"lost: {counts['packets_lost']} data packets, {counts['frames_lost']} frames, {counts['aborts_lost']} "
          f"abort packets, {counts['status_lost']} status packets, {counts['unresolved']} frames ended without "
          f"a cause")
    print(f"checks: {counts['order']} packets out of order, {counts['counter_problems']} status counters that "
          f"disagree, {counts['above_range']} disparities above {receiver.disparity_top}, "
          f"{counts['word_problems']} frames with bad words")
    print(f"socket: {'unknown' if drops is None else drops} datagrams dropped by the kernel")
    if receiver.status_rows:
        last = receiver.status_rows[-1]
        fields = dict(last, status=int(last["status"], 16), sticky=int(last["sticky"], 16))
        print(f"status: last {describe_status(last['trigger_count'], fields)}")

    if counts["datagrams"] == 0:
        print("receive: no datagram arrived")
        return EXIT_LOSS
    if args.frames is not None and receiver.frames_ended < args.frames:
        print(f"receive: {receiver.frames_ended} of {args.frames} frames ended before the time limit")
        return EXIT_LOSS
    return EXIT_LOSS if receiver.losses() or receiver.problems() else 0


def positive(kind):
    def check(text):
        try:
            value = kind(text)
        except ValueError:
            raise argparse.ArgumentTypeError(f"{text}: expected a number") from None
        if value <= 0:
            raise argparse.ArgumentTypeError(f"{text}: expected a number above zero")
        return value
    return check


def add_commands(subparsers):
    receive = subparsers.add_parser("receive", help="disparity frames and status packets of the live UDP stream")
    receive.add_argument("--port", type=int, default=DEFAULT_PORT,
                         help=f"UDP port to bind, default {DEFAULT_PORT}, 0 for any free port")
    receive.add_argument("--out", help="folder for the images, frames.csv, status.csv, summary.json")
    receive.add_argument("--frames", type=positive(int), metavar="N", help="stop after N frames have ended")
    receive.add_argument("--seconds", type=positive(float), metavar="S", help="stop after S seconds")
    receive.add_argument("--quiet", action="store_true", help="no line per frame, only losses and the summary")
    add_range_options(receive)
    receive.set_defaults(run=receive_command)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m hussar.receiver",
                                     description="Live receiver of the depth subsystem's UDP stream.")
    add_commands(parser.add_subparsers(dest="command", required=True))
    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
