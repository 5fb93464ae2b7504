# ===========================================================================
# reader.py : pcap frame reader and trace readback decoder
# ===========================================================================

import argparse
import csv
import json
import os
import struct
import sys
import zlib

import numpy as np

from .decode import (COARSE_LIMITS, COARSE_RANGE, FLAG_EOF, MAX_ROWS, MAX_WIDTH, SOURCES, TRACE_COLUMNS, Malformed,
                     Packet, big, decode_payload, decode_trace, frame_name, trace_summary, write_images)

EXIT_MALFORMED = 1
EXIT_STRICT    = 3


class CaptureError(Exception):
    pass


# ---------------------------------------------------------------------------
# pcap files
# ---------------------------------------------------------------------------

PCAP_MAGICS = {
    b"\xd4\xc3\xb2\xa1": ("<", 1e-6),
    b"\xa1\xb2\xc3\xd4": (">", 1e-6),
    b"\x4d\x3c\xb2\xa1": ("<", 1e-9),
    b"\xa1\xb2\x3c\x4d": (">", 1e-9),
}
LINKTYPE_ETHERNET = 1


def read_pcap(path):
    """Records of a libpcap file as (time in seconds, frame bytes, cut)."""
    with open(path, "rb") as capture:
        data = capture.read()
    if len(data) < 24:
        raise CaptureError(f"{path}: {len(data)} bytes, shorter than a pcap file header")
    if data[:4] not in PCAP_MAGICS:
        raise CaptureError(f"{path}: magic {data[:4].hex()} is not that of a libpcap file")
    order, resolution = PCAP_MAGICS[data[:4]]
    linktype = struct.unpack_from(order + "I", data, 20)[0] & 0x0FFFFFFF
    if linktype != LINKTYPE_ETHERNET:
        raise CaptureError(f"{path}: link type {linktype}, only Ethernet (1) is read")

    records = []
    offset = 24
    while offset < len(data):
        if offset + 16 > len(data):
            raise CaptureError(f"{path}: record {len(records)} has a cut record header")
        seconds, fraction, included, original = struct.unpack_from(order + "IIII", data, offset)
        offset += 16
        if offset + included > len(data):
            raise CaptureError(f"{path}: record {len(records)} holds {included} bytes, "
                               f"the file ends after {len(data) - offset}")
        records.append((seconds + fraction * resolution, data[offset:offset + included], included < original))
        offset += included
    return records


def fcs_good(frame):
    return len(frame) >= 64 and zlib.crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")


# ---------------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------------

def parse_udp(frame, index, time, port):
    """Packet of one Ethernet frame without FCS, or a string naming a frame
    that is not ours. Raises Malformed on a packet that does not parse."""
    if len(frame) < 14:
        raise Malformed(f"frame of {len(frame)} bytes has no Ethernet header")
    ethertype = big(frame, 12, 2)
    if ethertype == 0x0806:
        return "arp"
    if ethertype != 0x0800:
        return "other"
    ip = frame[14:]
    if len(ip) < 20:
        raise Malformed(f"IPv4 header cut at {len(ip)} bytes")
    if ip[9] != 17:
        return "other"
    if ip[0] != 0x45:
        raise Malformed(f"IPv4 version and IHL 0x{ip[0]:02x}, expected 0x45")
    total = big(ip, 2, 2)
    if total < 28 or total > len(ip):
        raise Malformed(f"IPv4 total length {total} with {len(ip)} bytes after the Ethernet header")
    if big(ip, 6, 2) & 0x3FFF:
        raise Malformed(f"IPv4 fragment, flags and offset 0x{big(ip, 6, 2):04x}")
    checksum = sum(big(ip, offset, 2) for offset in range(0, 20, 2))
    while checksum >> 16:
        checksum = (checksum & 0xFFFF) + (checksum >> 16)
    if checksum != 0xFFFF:
        raise Malformed(f"IPv4 header checksum 0x{big(ip, 10, 2):04x} does not sum to 0xffff")
    udp = ip[20:total]
    if port is not None and big(udp, 2, 2) != port:
        return "other"
    if big(udp, 4, 2) != total - 20:
        raise Malformed(f"UDP length {big(udp, 4, 2)} with IPv4 total length {total}")

    packet = Packet(index, time)
    packet.ident = big(ip, 4, 2)
    return decode_payload(udp[8:], packet)


STATUS_COLUMNS = ["record", "time_s", "identification", "trigger_count", "status", "sticky", "restart", "stale",
                  "losses_left", "losses_right", "drops_left", "drops_right", "untagged_left", "untagged_right",
                  "pairs_passed", "frames_forwarded", "frames_aborted", "rows_broken"]


# ---------------------------------------------------------------------------
# Identification sequence
# ---------------------------------------------------------------------------

class Sequence:
    """Identifications of one run of clk_tx, unwrapped from 16 bits."""

    def __init__(self):
        self.last = None
        self.seen = set()
        self.missing = set()

    def take(self, ident):
        """"new", "late" (a missing one arrived) or "again" (seen before)."""
        if self.last is None:
            self.last = ident
            self.seen.add(ident)
            return "new"
        step = (ident - self.last - 1) & 0xFFFF
        if step < 0x8000:
            self.missing.update(range(self.last + 1, self.last + 1 + step))
            self.last += step + 1
            self.seen.add(self.last)
            return "new"
        number = self.last + 1 + step - 0x10000
        if number in self.missing:
            self.missing.discard(number)
            self.seen.add(number)
            return "late"
        if number in self.seen:
            return "again"
        self.seen.add(number)
        return "late"


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

class Frame:
    def __init__(self, epoch, count, first_packet, repeat=0):
        self.epoch = epoch
        self.count = count
        self.repeat = repeat
        self.first_packet = first_packet
        self.segments = {}
        self.eof = False
        self.aborted = False
        self.closed = None
        self.outcome = None
        self.missing = []

    def name(self):
        return frame_name(self.epoch, self.count, self.repeat)


class Reader:
    def __init__(self, width=None, height=None, port=None, fcs="auto", coarse_range=COARSE_RANGE):
        self.width = width
        self.height = height
        self.port = port
        self.fcs = fcs
        self.coarse_range = coarse_range
        self.disparity_top = 4 * coarse_range - 1
        self.has_fcs = False
        self.messages = []
        self.counts = {name: 0 for name in ["records", "udp", "data", "abort", "status", "arp", "other", "bad_fcs",
                                            "cut_records", "lost", "reordered", "duplicated", "malformed",
                                            "aborts_without_data", "order", "above_range"]}
        self.frames = []
        self.status_rows = []

    def report(self, category, text):
        self.messages.append((category, text))
        if category == "order":
            self.counts["order"] += 1

    # Capture to packets
    def read(self, path):
        records = read_pcap(path)
        self.counts["records"] = len(records)
        if self.fcs == "auto":
            long_frames = [frame for _, frame, _ in records if len(frame) >= 64]
            good = sum(1 for frame in long_frames if fcs_good(frame))
            self.has_fcs = bool(long_frames) and 2 * good > len(long_frames)
        else:
            self.has_fcs = self.fcs == "yes"

        packets = []
        for index, (time, frame, cut) in enumerate(records):
            if cut:
                self.counts["cut_records"] += 1
                self.counts["malformed"] += 1
                self.report("malformed", f"record {index}: cut by the capture's snapshot length")
                continue
            if self.has_fcs:
                if not fcs_good(frame):
                    self.counts["bad_fcs"] += 1
                    self.report("bad_fcs", f"record {index}: {len(frame)} bytes with a bad FCS, discarded")
                    continue
                frame = frame[:-4]
            try:
                packet = parse_udp(frame, index, time, self.port)
            except Malformed as problem:
                self.counts["malformed"] += 1
                self.report("malformed", f"record {index}: {problem}")
                continue
            if isinstance(packet, str):
                self.counts[packet] += 1
                continue
            self.counts["udp"] += 1
            packets.append(packet)
        return packets

    # Width from the pixel count, height from the end-of-frame row
    def geometry(self, packets):
        data = [packet for packet in packets if packet.kind == "data"]
        if self.width is None and data:
            self.width = 2 * data[0].pixels
        if self.height is None:
            ends = [packet.row for packet in data if packet.flags & FLAG_EOF]
            if ends:
                self.height = ends[0] + 1
            elif data:
                self.height = max(packet.row for packet in data) + 1
                self.report("geometry", f"no end-of-frame packet, height {self.height} taken from the rows seen")
        if self.width is None or self.height is None:
            self.width = self.height = 0
        kept = []
        for packet in packets:
            if packet.kind == "data":
                problem = None
                if 2 * packet.pixels != self.width:
                    problem = f"{packet.pixels} pixels in a row of width {self.width}"
                elif packet.row >= self.height:
                    problem = f"row {packet.row} in a frame of height {self.height}"
                elif bool(packet.flags & FLAG_EOF) != (packet.row == self.height - 1 and packet.segment == 1):
                    problem = f"end-of-frame flag {packet.flags & FLAG_EOF} in row {packet.row} segment " \
                              f"{packet.segment} of a frame of height {self.height}"
                if problem:
                    self.counts["malformed"] += 1
                    self.report("malformed", f"{packet.describe()}: {problem}")
                    continue
            kept.append(packet)
        return kept

    # Frame rules of the link, in arrival order
    def assemble(self, packets):
        epoch = 0
        sequence = Sequence()
        frames = {}
        current = None
        any_packet = False
        first_restart = bool(packets) and packets[0].kind == "status" and packets[0].status["restart"]

        def close_sequence():
            if sequence.missing:
                lost = sorted(sequence.missing)
                self.counts["lost"] += len(lost)
                shown = ", ".join(str(number & 0xFFFF) for number in lost[:8])
                more = "" if len(lost) <= 8 else f" and {len(lost) - 8} more"
                self.report("lost", f"identification {shown}{more} never arrived "
                                    f"({len(lost)} packet{'s' if len(lost) > 1 else ''})")

        for packet in packets:
            restart = packet.kind == "status" and packet.status["restart"]
            if restart and any_packet:
                close_sequence()
                if current and not (current.eof or current.aborted):
                    current.closed = "closed by the restart status packet"
                current = None
                epoch += 1
                sequence = Sequence()
            any_packet = True

            arrival = sequence.take(packet.ident)
            if arrival == "again":
                self.counts["duplicated"] += 1
                self.report("duplicated", f"{packet.describe()} arrived again, dropped")
                continue
            if arrival == "late":
                self.counts["reordered"] += 1
                self.report("reordered", f"{packet.describe()} arrived after later packets")
            self.counts[packet.kind] += 1

            if packet.kind == "status":
                row = {"record": packet.index, "time_s": f"{packet.time:.9f}", "identification": packet.ident,
                       "trigger_count": packet.count}
                row.update(packet.status)
                row["status"] = f"0x{row['status']:02x}"
                row["sticky"] = f"0x{row['sticky']:02x}"
                self.status_rows.append(row)
                continue

            key = (epoch, packet.count)
            frame = frames.get(key)
            if packet.kind == "abort":
                if frame is None:
                    self.counts["aborts_without_data"] += 1
                    self.report("abort", f"{packet.describe()} names a frame without data packets, ignored")
                    continue
                frame.aborted = True
                if frame.eof:
                    self.report("order", f"{packet.describe()} aborts a frame that has ended")
                if current is frame:
                    current = None
                continue

            # A clk_sys reset restarts the trigger count without a restart
            # status packet, so a closed frame's count can open a new frame.
            place = (packet.row, packet.segment)
            reused = frame is not None and (frame.eof or frame.aborted) and arrival == "new" and place == (0, 0)
            if frame is None or reused:
                frame = Frame(epoch, packet.count, packet.index, frame.repeat + 1 if reused else 0)
                frames[key] = frame
                self.frames.append(frame)
            if arrival == "new" and current is not frame:
                if current and not (current.eof or current.aborted):
                    current.closed = f"interrupted by trigger count {packet.count}"
                current = frame
            if place in frame.segments:
                self.counts["duplicated"] += 1
                self.report("duplicated", f"{packet.describe()} repeats a segment of the frame, dropped")
                continue
            if frame.eof or frame.aborted:
                self.report("order", f"{packet.describe()} arrives after its frame was closed")
            frame.segments[place] = packet.words
            if packet.flags & FLAG_EOF:
                frame.eof = True
                if current is frame:
                    current = None

        close_sequence()
        if current and not (current.eof or current.aborted):
            current.closed = "open at the end of the capture"
        self.classify(first_restart)

    def classify(self, first_restart):
        total = 2 * self.height
        for number, frame in enumerate(self.frames):
            present = set(frame.segments)
            frame.missing = [(row, segment) for row in range(self.height) for segment in (0, 1)
                             if (row, segment) not in present]
            if frame.eof and not frame.missing:
                frame.outcome = "complete"
                if frame.aborted:
                    self.report("order", f"frame {frame.count} has both end of frame and an abort packet")
            elif frame.aborted:
                frame.outcome = "aborted"
            elif frame.eof:
                frame.outcome = "incomplete"
            elif frame.closed and frame.closed.startswith("closed by"):
                frame.outcome = "restart"
            elif frame.closed == "open at the end of the capture":
                frame.outcome = "open at end"
            else:
                frame.outcome = "no end of frame"

            # A capture that starts inside a frame misses its first rows
            first = min(present) if present else None
            if number == 0 and not first_restart and first is not None and frame.missing and \
                    all(place < first for place in frame.missing):
                frame.outcome = "started before the capture"
            received = total - len(frame.missing)
            if frame.outcome == "incomplete":
                places = ", ".join(f"{row}/{segment}" for row, segment in frame.missing[:6])
                more = "" if len(frame.missing) <= 6 else f" and {len(frame.missing) - 6} more"
                self.report("incomplete", f"frame {frame.count}: {len(frame.missing)} of {total} segments lost "
                                          f"(row/segment {places}{more})")
            elif frame.outcome == "aborted":
                self.report("aborted", f"frame {frame.count}: aborted after {received} of {total} segments")
            elif frame.outcome in ("restart", "no end of frame"):
                self.report("no_eof", f"frame {frame.count}: {frame.closed} after {received} of {total} "
                                      "segments, no end of frame")
            elif frame.outcome == "open at end":
                self.report("open", f"frame {frame.count}: {received} of {total} segments, capture ended")

    def image(self, frame):
        words = np.zeros((self.height, self.width), dtype=np.uint16)
        half = self.width // 2
        for (row, segment), values in frame.segments.items():
            words[row, segment * half:(segment + 1) * half] = values
        return words

    def tally(self):
        outcomes = {}
        for frame in self.frames:
            outcomes[frame.outcome] = outcomes.get(frame.outcome, 0) + 1
        return outcomes


# ---------------------------------------------------------------------------
# Output files
# ---------------------------------------------------------------------------

def write_frames(reader, out):
    os.makedirs(out, exist_ok=True)
    rows = []
    for frame in reader.frames:
        written = ""
        if frame.outcome == "complete":
            base = os.path.join(out, frame.name())
            reserved, inconsistent, above = write_images(base, reader.image(frame), reader.disparity_top)
            if reserved or inconsistent:
                reader.report("word", f"frame {frame.count}: {reserved} words with reserved bits set, "
                                      f"{inconsistent} with a valid bit that disagrees with the reason")
            if above:
                reader.counts["above_range"] += above
                reader.report("range", f"frame {frame.count}: {above} words with a disparity above "
                                       f"{reader.disparity_top}, the top of coarse range {reader.coarse_range}")
            written = frame.name()
        rows.append({"epoch": frame.epoch, "trigger_count": frame.count, "repeat": frame.repeat,
                     "outcome": frame.outcome,
                     "segments": 2 * reader.height - len(frame.missing), "segments_missing": len(frame.missing),
                     "first_record": frame.first_packet, "files": written})

    with open(os.path.join(out, "frames.csv"), "w", newline="") as listing:
        writer = csv.DictWriter(listing, fieldnames=["epoch", "trigger_count", "repeat", "outcome", "segments",
                                                     "segments_missing", "first_record", "files"])
        writer.writeheader()
        writer.writerows(rows)
    with open(os.path.join(out, "status.csv"), "w", newline="") as listing:
        writer = csv.DictWriter(listing, fieldnames=STATUS_COLUMNS)
        writer.writeheader()
        writer.writerows(reader.status_rows)


def frames_command(args):
    if args.coarse_range is None:
        args.coarse_range = COARSE_RANGE
    reader = Reader(args.width, args.height, args.port, args.fcs, args.coarse_range)
    try:
        packets = reader.read(args.capture)
    except (OSError, CaptureError) as problem:
        print(f"hussar: {problem}", file=sys.stderr)
        return EXIT_MALFORMED
    packets = reader.geometry(packets)
    reader.assemble(packets)
    write_frames(reader, args.out)

    for category, text in reader.messages:
        print(f"{category}: {text}")
    counts = reader.counts
    outcomes = reader.tally()
    no_eof = outcomes.get("restart", 0) + outcomes.get("no end of frame", 0)
    summary = {
        "capture": args.capture, "fcs": reader.has_fcs, "width": reader.width, "height": reader.height,
        "records": counts["records"], "udp_packets": counts["udp"], "data_packets": counts["data"],
        "abort_packets": counts["abort"], "status_packets": counts["status"], "arp_frames": counts["arp"],
        "other_frames": counts["other"], "bad_fcs": counts["bad_fcs"], "lost": counts["lost"],
        "reordered": counts["reordered"], "duplicated": counts["duplicated"], "malformed": counts["malformed"],
        "frames_complete": outcomes.get("complete", 0), "frames_incomplete": outcomes.get("incomplete", 0),
        "frames_aborted": outcomes.get("aborted", 0), "frames_without_eof": no_eof,
        "frames_open_at_end": outcomes.get("open at end", 0),
        "frames_started_before": outcomes.get("started before the capture", 0),
        "aborts_without_data": counts["aborts_without_data"], "order_errors": counts["order"],
        "coarse_range": reader.coarse_range, "disparity_top": reader.disparity_top,
        "above_range": counts["above_range"],
    }
    with open(os.path.join(args.out, "summary.json"), "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")

    print(f"capture: {counts['records']} records, {counts['udp']} UDP packets ({counts['data']} data, "
          f"{counts['abort']} abort, {counts['status']} status), {counts['arp']} ARP, {counts['other']} other, "
          f"{counts['bad_fcs']} with a bad FCS, FCS {'present' if reader.has_fcs else 'absent'}")
    print(f"geometry: {reader.width} x {reader.height}")
    print(f"range: coarse range {reader.coarse_range}, disparities 0 to {reader.disparity_top}, "
          f"{counts['above_range']} words above")
    print(f"frames: {summary['frames_complete']} complete and written, {summary['frames_incomplete']} incomplete, "
          f"{summary['frames_aborted']} aborted, {no_eof} without end of frame, "
          f"{summary['frames_open_at_end']} open at the end, {summary['frames_started_before']} started before "
          f"the capture")
    print(f"packets: {counts['lost']} lost, {counts['reordered']} reordered, {counts['duplicated']} duplicated, "
          f"{counts['malformed']} malformed, {counts['order']} out of the frame rules")

    if counts["malformed"]:
        return EXIT_MALFORMED
    faults = counts["lost"] + counts["reordered"] + counts["duplicated"] + counts["bad_fcs"] + counts["order"] + \
        summary["frames_incomplete"] + no_eof + counts["above_range"]
    if args.strict and faults:
        return EXIT_STRICT
    return 0


# ---------------------------------------------------------------------------
# Trace readback
# ---------------------------------------------------------------------------

def trace_command(args):
    try:
        with open(args.readback, "rb") as readback:
            data = readback.read()
    except OSError as problem:
        print(f"hussar: {problem}", file=sys.stderr)
        return EXIT_MALFORMED
    if len(data) % 4:
        print(f"hussar: {args.readback}: {len(data)} bytes, not a whole number of 32-bit words",
              file=sys.stderr)
        return EXIT_MALFORMED
    words = np.frombuffer(data, dtype="<u4")
    switches = {count & 0xFFFF: source for count, source in args.switch}
    records = decode_trace(words, args.source, switches)

    out = sys.stdout if args.out == "-" else open(args.out, "w", newline="")
    writer = csv.DictWriter(out, fieldnames=TRACE_COLUMNS)
    writer.writeheader()
    writer.writerows(records)
    if out is not sys.stdout:
        out.close()
    text = sys.stderr if out is sys.stdout else sys.stdout

    summary = trace_summary(records)
    for record in records:
        if "problem" in record:
            print(f"problem: word {record['index']} {record['word']} ({record['type']}): {record['problem']}",
                  file=text)
    if args.summary:
        with open(args.summary, "w") as out:
            json.dump(summary, out, indent=1)
            out.write("\n")
    print(f"trace: {summary['words']} words, {summary['data']} data, {summary['row_marker']} row markers, "
          f"{summary['gap_marker']} gap markers, {summary['fill']} fill, {summary['event']} events", file=text)
    print(f"lost: {summary['lost_left']} words of the left reference, {summary['lost_right']} of the right, "
          f"{summary['saturated_gaps']} saturated gap markers, {summary['damaged_words']} data words in damaged rows",
          file=text)
    return EXIT_MALFORMED if summary["problems"] else 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def source_name(text):
    if text in SOURCES:
        return SOURCES[text]
    if text in {"0", "1", "2", "3", "4"}:
        return int(text)
    raise argparse.ArgumentTypeError(f"source must be 0 to 4 or one of {', '.join(SOURCES)}")


def switch_pair(text):
    count, _, source = text.partition(":")
    if not count.isdigit():
        raise argparse.ArgumentTypeError(f"{text}: expected COUNT:SOURCE")
    return int(count), source_name(source)


def coarse_count(text):
    if not text.isdigit() or not COARSE_LIMITS[0] <= int(text) <= COARSE_LIMITS[1]:
        raise argparse.ArgumentTypeError(f"{text}: expected a coarse range from {COARSE_LIMITS[0]} to "
                                         f"{COARSE_LIMITS[1]}")
    return int(text)


def range_register(text):
    """Coarse range of a RANGE register value, N in 7:0 and 4N - 1 in 24:16."""
    try:
        value = int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: expected the RANGE register value, for example 0x01170046") \
            from None
    count, top = value & 0xFF, (value >> 16) & 0x1FF
    if value & ~0x01FF00FF:
        raise argparse.ArgumentTypeError(f"RANGE 0x{value:08x}: unused bits set")
    if not COARSE_LIMITS[0] <= count <= COARSE_LIMITS[1] or top != 4 * count - 1:
        raise argparse.ArgumentTypeError(f"RANGE 0x{value:08x}: coarse range {count} and top {top} do not agree")
    return count


def frame_size(name, limit):
    def check(text):
        value = int(text)
        if value <= 0 or (name == "width" and value % 2) or value > limit:
            raise argparse.ArgumentTypeError(f"--{name} {value} is outside the frame sizes of the subsystem")
        return value
    return check


def add_range_options(parser):
    ranges = parser.add_mutually_exclusive_group()
    ranges.add_argument("--coarse-range", type=coarse_count, metavar="N",
                        help=f"coarse range N of the build, disparities 0 to 4N - 1, default {COARSE_RANGE}")
    ranges.add_argument("--range-register", type=range_register, dest="coarse_range", metavar="VALUE",
                        help="the range as read from the RANGE register (0x0024), for example 0x01170046")


def add_commands(subparsers):
    frames = subparsers.add_parser("frames", help="disparity frames and status packets of a pcap capture")
    frames.add_argument("capture", help="libpcap file, Ethernet link type")
    frames.add_argument("--out", required=True, help="folder for the images, frames.csv, status.csv, summary.json")
    frames.add_argument("--width", type=frame_size("width", MAX_WIDTH),
                        help="row width, default twice the pixel count of a data packet")
    frames.add_argument("--height", type=frame_size("height", MAX_ROWS),
                        help="rows, default the row of the end-of-frame packet plus one")
    frames.add_argument("--port", type=int, help="only UDP packets to this destination port")
    frames.add_argument("--fcs", choices=["auto", "yes", "no"], default="auto",
                        help="whether the records end with the FCS, default decided from the capture")
    frames.add_argument("--strict", action="store_true",
                        help="exit with 3 on lost, reordered, duplicated or bad-FCS packets, broken frames and "
                             "disparities above the range")
    add_range_options(frames)
    frames.set_defaults(run=frames_command)

    trace = subparsers.add_parser("trace-decode", help="trace words of a block-read payload")
    trace.add_argument("readback", help="block-read payload bytes, 32-bit words little-endian")
    trace.add_argument("--out", default="-", help="CSV file, default standard output")
    trace.add_argument("--source", type=source_name,
                       help="traced stream (TRACE_SOURCE.SELECT), 0 to 4 or pixels, coarse, half, full, output")
    trace.add_argument("--switch", type=switch_pair, action="append", default=[], metavar="COUNT:SOURCE",
                       help="decode data words as SOURCE from the first row marker of trigger count COUNT on")
    trace.add_argument("--summary", help="JSON file for the counts")
    trace.set_defaults(run=trace_command)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m hussar.reader", description="Reader of the depth subsystem's "
                                     "pcap captures and trace readbacks.")
    add_commands(parser.add_subparsers(dest="command", required=True))
    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
