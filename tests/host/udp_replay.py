#!/usr/bin/env python3
# ===========================================================================
# udp_replay.py : paced replay of a capture's datagrams to a UDP port
# ===========================================================================

import argparse
import socket
import struct
import sys
import time

import hostcmd  # noqa: F401
from hussar.decode import (FLAG_ABORT, FLAG_EOF, FLAG_STATUS, HEADER_BYTES, LINK_RESTART, Malformed,
                           decode_header)
from hussar.reader import CaptureError, fcs_good, read_pcap

FORWARDED_OFFSET = HEADER_BYTES + 32
ABORTED_OFFSET   = HEADER_BYTES + 36
LINK_OFFSET      = HEADER_BYTES + 2


def payloads(path):
    """UDP payloads of the IPv4 records of a capture. Records with a bad FCS
    are left out when most records carry a good one."""
    records = read_pcap(path)
    long_frames = [frame for _, frame, _ in records if len(frame) >= 64]
    has_fcs = bool(long_frames) and 2 * sum(fcs_good(frame) for frame in long_frames) > len(long_frames)
    found = []
    for _, frame, cut in records:
        if cut or len(frame) < 42 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
            continue
        if has_fcs and not fcs_good(frame):
            continue
        total = int.from_bytes(frame[16:18], "big")
        found.append(bytes(frame[42:14 + total]))
    return found, has_fcs


class Datagram:
    def __init__(self, payload):
        flags, self.count, row, segment, _, pixels = decode_header(payload)
        self.payload = payload
        self.kind = "status" if flags & FLAG_STATUS else "abort" if flags & FLAG_ABORT else "data"
        self.eof = bool(flags & FLAG_EOF)
        self.pixels = pixels
        self.place = (row, segment)


def whole_frames(datagrams):
    """The datagrams up to the last frame that ends, so that a repeat never
    splits a frame."""
    end = 0
    for index, datagram in enumerate(datagrams):
        if datagram.eof or datagram.kind == "abort":
            end = index + 1
    open_frame = [index for index in range(end, len(datagrams)) if datagrams[index].kind == "data"]
    return datagrams[:open_frame[0]] if open_frame else datagrams


def plan(datagrams, frames):
    counts = [datagram.count for datagram in datagrams]
    span = max(counts) - min(counts) + 1
    ends = sum(datagram.eof for datagram in datagrams)
    aborts = sum(datagram.kind == "abort" for datagram in datagrams)
    repeats = 1 if not frames else max(1, -(-frames // max(ends, 1)))
    return span, ends, aborts, repeats


def patched(datagram, repeat, span, ends, aborts):
    """Payload of a datagram in the given repeat: trigger counts advanced
    by the capture's span, and the status counters of frames forwarded and
    aborted by the frames of the earlier repeats."""
    if repeat == 0:
        return datagram.payload
    payload = bytearray(datagram.payload)
    struct.pack_into(">I", payload, 4, (datagram.count + repeat * span) & 0xFFFFFFFF)
    if datagram.kind == "status":
        link = struct.unpack_from(">H", payload, LINK_OFFSET)[0] & ~LINK_RESTART
        struct.pack_into(">H", payload, LINK_OFFSET, link)
        forwarded = struct.unpack_from(">I", payload, FORWARDED_OFFSET)[0]
        struct.pack_into(">I", payload, FORWARDED_OFFSET, (forwarded + repeat * ends) & 0xFFFFFFFF)
        aborted = struct.unpack_from(">H", payload, ABORTED_OFFSET)[0]
        struct.pack_into(">H", payload, ABORTED_OFFSET, (aborted + repeat * aborts) & 0xFFFF)
    return payload


def index_list(text):
    try:
        return {int(item) for item in text.split(",") if item}
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: expected comma-separated datagram indexes") from None


def main():
    parser = argparse.ArgumentParser(description="Replays the datagrams of a pcap capture to a UDP port.")
    parser.add_argument("capture", help="libpcap file of the output stream")
    parser.add_argument("--host", default="127.0.0.1")
    parser.add_argument("--port", type=int, required=True)
    parser.add_argument("--rate", type=float, default=0.0,
                        help="pixel payload rate in Mb/s (491.52 is 1280 x 800 at 30 frames/s), 0 unpaced")
    parser.add_argument("--frames", type=int, default=0,
                        help="repeat the capture until at least this many frames have ended")
    parser.add_argument("--drop", type=index_list, default=set(),
                        help="0-based indexes of datagrams in sending order that are not sent")
    parser.add_argument("--delay", type=float, default=0.0, help="seconds to wait before the first datagram")
    args = parser.parse_args()

    try:
        found, has_fcs = payloads(args.capture)
        datagrams = whole_frames([Datagram(payload) for payload in found])
    except (OSError, CaptureError, Malformed) as problem:
        print(f"udp_replay: {problem}", file=sys.stderr)
        return 2
    if not datagrams:
        print(f"udp_replay: {args.capture}: no datagram of the output stream", file=sys.stderr)
        return 2
    span, ends, aborts, repeats = plan(datagrams, args.frames)
    print(f"replay: {len(datagrams)} datagrams of {args.capture} (FCS {'present' if has_fcs else 'absent'}), "
          f"{ends} frames ended, {aborts} aborted, trigger count span {span}, {repeats} repeats", flush=True)

    # Unconnected, so that the port of a receiver that has stopped after its
    # last frame returns no error to the datagrams still to be sent
    sock = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    sock.setsockopt(socket.SOL_SOCKET, socket.SO_SNDBUF, 4 << 20)
    address = (args.host, args.port)
    send = sock.sendto
    time.sleep(args.delay)

    # Datagram i leaves when the pixel bytes before it have taken their time
    # at the rate. The loop sleeps when it is more than a millisecond ahead,
    # so datagrams leave in bursts of at most that much.
    seconds_per_byte = 8 / (args.rate * 1e6) if args.rate > 0 else 0.0
    pixel_bytes = 0
    index = 0
    sent = {"data": 0, "abort": 0, "status": 0}
    start = time.perf_counter()
    for repeat in range(repeats):
        for datagram in datagrams:
            if seconds_per_byte:
                ahead = start + pixel_bytes * seconds_per_byte - time.perf_counter()
                if ahead > 0.001:
                    time.sleep(ahead)
            if datagram.kind == "data":
                pixel_bytes += 2 * datagram.pixels
            if index in args.drop:
                print(f"replay: dropped datagram {index} ({datagram.kind}, trigger count "
                      f"{datagram.count + repeat * span}, row {datagram.place[0]} segment {datagram.place[1]})")
            else:
                send(patched(datagram, repeat, span, ends, aborts), address)
                sent[datagram.kind] += 1
            index += 1
    elapsed = time.perf_counter() - start

    rate = pixel_bytes * 8 / elapsed / 1e6 if elapsed > 0 else 0.0
    print(f"replay: {sum(sent.values())} datagrams sent ({sent['data']} data, {sent['abort']} abort, "
          f"{sent['status']} status), {len(args.drop & set(range(index)))} dropped, {repeats * ends} frames, "
          f"{elapsed:.3f} s, {rate:.1f} Mb/s of pixels, {index / elapsed if elapsed else 0:.0f} datagrams/s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
