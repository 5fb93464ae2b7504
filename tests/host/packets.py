# ===========================================================================
# packets.py : crafted output packets and pcap files for reader tests
# ===========================================================================

import struct
import zlib

import numpy as np

SOURCE_MAC = bytes.fromhex("020000000001")
DEST_MAC   = bytes.fromhex("ffffffffffff")
SOURCE_IP  = bytes([192, 168, 1, 10])
DEST_IP    = bytes([192, 168, 1, 1])
PORT       = 5000

EOF, ABORT, STATUS = 1, 2, 4


def ip_checksum(header):
    total = sum(struct.unpack(">10H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(ident, header, payload=b"", fcs=True):
    body = header + payload
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + 8 + len(body), ident & 0xFFFF, 0x4000, 64, 17, 0,
                               SOURCE_IP, DEST_IP))
    ip[10:12] = struct.pack(">H", ip_checksum(bytes(ip)))
    udp = struct.pack(">HHHH", PORT, PORT, 8 + len(body), 0)
    frame = DEST_MAC + SOURCE_MAC + b"\x08\x00" + bytes(ip) + udp + body
    frame += bytes(max(0, 60 - len(frame)))
    if fcs:
        frame += struct.pack("<I", zlib.crc32(frame))
    return frame


def packet_header(flags, count, row=0, segment=0, first=0, pixels=0, magic=0x4853, version=2):
    return struct.pack(">HBBIHBBHH", magic, version, flags, count, row, segment, 0, first, pixels)


def data_packet(ident, count, row, segment, words, last=False, fcs=True):
    pixels = len(words)
    header = packet_header(EOF if last else 0, count, row, segment, segment * pixels, pixels)
    return udp_frame(ident, header, np.asarray(words, dtype=">u2").tobytes(), fcs)


def abort_packet(ident, count, fcs=True):
    return udp_frame(ident, packet_header(ABORT, count), b"", fcs)


def status_packet(ident, count, restart=False, counters=None, fcs=True):
    counters = counters or {}
    names = ["losses_left", "losses_right", "drops_left", "drops_right", "untagged_left", "untagged_right",
             "pairs_passed", "frames_forwarded"]
    payload = struct.pack(">BBH", counters.get("status", 0), counters.get("sticky", 0), 1 if restart else 0)
    payload += b"".join(struct.pack(">I", counters.get(name, 0)) for name in names)
    payload += struct.pack(">HH", counters.get("frames_aborted", 0), counters.get("rows_broken", 0))
    return udp_frame(ident, packet_header(STATUS, count), payload, fcs)


def arp_reply(fcs=True):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, SOURCE_MAC, SOURCE_IP, bytes(6), DEST_IP)
    frame = bytes(6) + SOURCE_MAC + b"\x08\x06" + body
    frame += bytes(60 - len(frame))
    if fcs:
        frame += struct.pack("<I", zlib.crc32(frame))
    return frame


def frame_words(count, width, height, top=279):
    """Output words of a test frame: every field in use, disparities 0 to
    top, reserved bits zero."""
    y, x = np.mgrid[0:height, 0:width]
    disparity = (x * 7 + y * 13 + count * 31) % (top + 1)
    reason = (x + y + count) % 5
    valid = reason == 0
    return (disparity | (reason << 12) | (valid.astype(np.int64) << 15)).astype(np.uint16)


def frame_packets(ident, count, words, fcs=True):
    """Data packets of one frame, both segments of every row, and the next
    identification."""
    height, width = words.shape
    half = width // 2
    frames = []
    for row in range(height):
        for segment in (0, 1):
            last = row == height - 1 and segment == 1
            frames.append(data_packet(ident, count, row, segment, words[row, segment * half:(segment + 1) * half],
                                      last, fcs))
            ident += 1
    return frames, ident


def write_pcap(path, frames, nanoseconds=True, big_endian=False, step_ns=12000):
    order = ">" if big_endian else "<"
    magic = 0xA1B23C4D if nanoseconds else 0xA1B2C3D4
    with open(path, "wb") as out:
        out.write(struct.pack(order + "IHHiIII", magic, 2, 4, 0, 0, 65535, 1))
        for number, frame in enumerate(frames):
            time_ns = number * step_ns
            fraction = time_ns % 1000000000 if nanoseconds else (time_ns // 1000) % 1000000
            out.write(struct.pack(order + "IIII", time_ns // 1000000000, fraction, len(frame), len(frame)))
            out.write(frame)


def read_pgm(path):
    with open(path, "rb") as image:
        data = image.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while end < len(data) and not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P5":
        raise ValueError(f"{path}: not a binary PGM")
    width, height, maxval = int(fields[1]), int(fields[2]), int(fields[3])
    dtype = ">u2" if maxval > 255 else np.uint8
    pixels = np.frombuffer(data, dtype=dtype, count=width * height, offset=position + 1)
    return pixels.reshape(height, width).astype(np.uint16), maxval
