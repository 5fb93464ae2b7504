# ===========================================================================
# decode.py : output packet and trace word decoder
# ===========================================================================

import struct

import numpy as np

MAGIC          = 0x4853
VERSION        = 2
HEADER_BYTES   = 16
STATUS_BYTES   = 40
FLAG_EOF       = 0x01
FLAG_ABORT     = 0x02
FLAG_STATUS    = 0x04
LINK_RESTART   = 0x0001
LINK_STALE     = 0x0002
MAX_ROWS       = 800
MAX_WIDTH      = 1280
COARSE_RANGE   = 70
COARSE_LIMITS  = (8, 128)

HEADER = struct.Struct(">HBBIHBBHH")

STATUS_NAMES = ["losses_left", "losses_right", "drops_left", "drops_right", "untagged_left", "untagged_right",
                "pairs_passed", "frames_forwarded"]
STATUS_COUNTERS = struct.Struct(">8IHH")


class Malformed(Exception):
    pass


def big(data, offset, size):
    return int.from_bytes(data[offset:offset + size], "big")


# ---------------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------------

class Packet:
    def __init__(self, index=0, time=0.0):
        self.index = index
        self.time = time
        self.ident = 0
        self.kind = "data"
        self.flags = 0
        self.count = 0
        self.row = 0
        self.segment = 0
        self.first = 0
        self.pixels = 0
        self.words = None
        self.status = None

    def describe(self):
        text = f"record {self.index} (identification {self.ident}, {self.kind}, trigger count {self.count}"
        if self.kind == "data":
            text += f", row {self.row} segment {self.segment}"
        return text + ")"


def decode_header(payload, length=None):
    """Header fields (flags, count, row, segment, first, pixels) of a UDP
    payload of the given length. Raises Malformed on a header, or a payload
    size, that no packet of the subsystem has."""
    if length is None:
        length = len(payload)
    if length < HEADER_BYTES:
        raise Malformed(f"UDP payload of {length} bytes, shorter than the packet header")
    magic, version, flags, count, row, segment, reserved, first, pixels = HEADER.unpack_from(payload)
    if magic != MAGIC or version != VERSION:
        raise Malformed(f"packet header magic 0x{magic:04x} version {version}")
    if flags & 0xF8 or (flags & FLAG_ABORT and flags & FLAG_STATUS) or reserved:
        raise Malformed(f"packet header flags 0x{flags:02x}, reserved byte {reserved}")
    body = length - HEADER_BYTES

    # Abort and status
    if flags & (FLAG_ABORT | FLAG_STATUS):
        kind = "status" if flags & FLAG_STATUS else "abort"
        expected = STATUS_BYTES if kind == "status" else 0
        if flags & FLAG_EOF or row or segment or first or pixels:
            raise Malformed(f"{kind} packet with flags 0x{flags:02x}, row {row}, segment {segment}, first column "
                            f"{first}, {pixels} pixels")
        if body != expected:
            raise Malformed(f"{kind} packet with {body} payload bytes, expected {expected}")
        return flags, count, row, segment, first, pixels

    # Data
    if segment > 1 or row >= MAX_ROWS or pixels == 0 or 2 * pixels > MAX_WIDTH:
        raise Malformed(f"data packet row {row} segment {segment} with {pixels} pixels")
    if first != segment * pixels:
        raise Malformed(f"data packet segment {segment} of {pixels} pixels starts at column {first}")
    if body != 2 * pixels:
        raise Malformed(f"data packet of {pixels} pixels with {body} payload bytes")
    if flags & FLAG_EOF and segment != 1:
        raise Malformed(f"end-of-frame flag in segment {segment} of row {row}")
    return flags, count, row, segment, first, pixels


def decode_payload(payload, packet=None):
    """Packet of a UDP payload, the pixel words decoded."""
    packet = packet or Packet()
    flags, packet.count, packet.row, packet.segment, packet.first, packet.pixels = decode_header(payload)
    packet.flags = flags
    body = payload[HEADER_BYTES:]
    if flags & FLAG_STATUS:
        packet.kind = "status"
        packet.status = status_fields(body)
    elif flags & FLAG_ABORT:
        packet.kind = "abort"
    else:
        packet.words = np.frombuffer(body, dtype=">u2").astype(np.uint16)
    return packet


def status_fields(body):
    """Fields of the 40-byte payload of a status packet."""
    link = big(body, 2, 2)
    if link & ~(LINK_RESTART | LINK_STALE):
        raise Malformed(f"status packet link flags 0x{link:04x}")
    fields = {"status": body[0], "sticky": body[1], "restart": link & LINK_RESTART,
              "stale": (link & LINK_STALE) >> 1}
    counters = STATUS_COUNTERS.unpack_from(body, 4)
    fields.update(zip(STATUS_NAMES, counters[:8]))
    fields["frames_aborted"] = counters[8]
    fields["rows_broken"] = counters[9]
    return fields


# ---------------------------------------------------------------------------
# Output words and images
# ---------------------------------------------------------------------------

def split_words(words):
    """Disparity, validity (0 or 255), reason code and reserved bits."""
    disparity = (words & 0x1FF).astype(np.uint16)
    valid = np.where(words >> 15, 255, 0).astype(np.uint8)
    reason = ((words >> 12) & 7).astype(np.uint8)
    reserved = (words >> 9) & 7
    return disparity, valid, reason, reserved


def write_pgm(path, image, maxval):
    dtype = ">u2" if maxval > 255 else np.uint8
    with open(path, "wb") as out:
        out.write(b"P5\n%d %d\n%d\n" % (image.shape[1], image.shape[0], maxval))
        out.write(np.ascontiguousarray(image, dtype=dtype).tobytes())


def frame_name(epoch, count, repeat=0):
    return f"frame_{epoch}_{count:010d}" + (f"_{repeat}" if repeat else "")


def write_images(base, words, disparity_top):
    """Disparity, validity and reason images of one frame. Returns the
    counts of words with reserved bits set, with a valid bit that disagrees
    with the reason, and with a disparity above disparity_top."""
    disparity, valid, reason, reserved = split_words(words)
    write_pgm(base + "_disparity.pgm", disparity, 511)
    write_pgm(base + "_valid.pgm", valid, 255)
    write_pgm(base + "_reason.pgm", reason, 7)
    return (int(np.count_nonzero(reserved)), int(np.count_nonzero((valid != 0) != (reason == 0))),
            int(np.count_nonzero(disparity > disparity_top)))


# ---------------------------------------------------------------------------
# Trace words
# ---------------------------------------------------------------------------

KIND_NAMES = ["data", "row_marker", "gap_marker", "event"]
EVENT_NAMES = {1: "sensor loss left", 2: "sensor loss right", 3: "frame drop", 4: "underrun or abort"}
GAP_LIMIT = (1 << 28) - 1
SOURCES = {"pixels": 0, "coarse": 1, "half": 2, "full": 3, "output": 4}

TRACE_COLUMNS = ["index", "word", "type", "source", "reference", "row", "position", "damaged", "frame_match", "count",
                 "lost", "saturated", "code", "event", "timestamp_us", "left", "right", "tap", "no_candidate",
                 "disparity", "reason", "valid", "value", "problem"]


def decode_data(word, source, record):
    """Fields of a data word of the traced source, and its reference."""
    if source is None:
        record["value"] = f"0x{word & 0x3FFFFFFF:08x}"
        return (word >> 28) & 1
    if source in (0, 4):
        if word & 0x3FFF0000:
            record["problem"] = "bits 29:16 set"
        value = word & 0xFFFF
        if source == 0:
            record["left"] = value >> 8
            record["right"] = value & 0xFF
        else:
            record["disparity"] = value & 0x1FF
            record["reason"] = (value >> 12) & 7
            record["valid"] = value >> 15
            if value & 0x0E00:
                record["problem"] = "reserved bits 11:9 set"
        return 0
    reference = (word >> 28) & 1
    limit = 0x1FF if source == 1 else 0x3FF
    if word & 0x2FFFFC00 or word & 0x3FF & ~limit:
        record["problem"] = "reserved bits set"
    record["tap"] = word & 0x1FF
    if source != 1:
        record["no_candidate"] = (word >> 9) & 1
    return reference


def decode_trace(words, source, switches=None):
    """Records of the words. A row marker whose count is a key of switches
    changes the source of the data words that follow."""
    switches = switches or {}
    records = []
    rows = [None, None]
    position = [0, 0]
    damaged = [False, False]
    for index, word in enumerate(words):
        word = int(word)
        kind = word >> 30
        record = {"index": index, "word": f"0x{word:08x}", "type": KIND_NAMES[kind]}
        if kind == 0:
            record["source"] = "" if source is None else source
            reference = decode_data(word, source, record)
            record["reference"] = reference
            if rows[reference] is not None:
                record["row"] = rows[reference]
            record["position"] = position[reference]
            record["damaged"] = int(damaged[reference])
            position[reference] += 1
        elif kind == 1:
            reference = (word >> 28) & 1
            source = switches.get(word & 0xFFFF, source)
            rows[reference] = (word >> 16) & 0x3FF
            position[reference] = 0
            damaged[reference] = False
            record.update(reference=reference, row=rows[reference], frame_match=(word >> 29) & 1,
                          count=word & 0xFFFF)
            if word & 0x0C000000:
                record["problem"] = "bits 27:26 set"
        elif kind == 2:
            reference = (word >> 28) & 1
            lost = word & GAP_LIMIT
            if lost == 0:
                record["type"] = "fill"
            else:
                record.update(reference=reference, lost=lost, saturated=int(lost == GAP_LIMIT))
                damaged[reference] = True
            if word & 0x20000000:
                record["problem"] = "bit 29 set"
        else:
            code = (word >> 24) & 0xF
            record.update(code=code, event=EVENT_NAMES.get(code, "unknown"), timestamp_us=word & 0xFFFFFF)
            if word & 0x30000000 or code not in EVENT_NAMES:
                record["problem"] = "bits 29:28 set" if word & 0x30000000 else f"event code {code}"
        records.append(record)
    return records


def trace_summary(records):
    summary = {"words": len(records), "data": 0, "row_marker": 0, "gap_marker": 0, "fill": 0, "event": 0,
               "lost_left": 0, "lost_right": 0, "saturated_gaps": 0, "damaged_words": 0, "problems": 0}
    for record in records:
        summary[record["type"]] += 1
        if record["type"] == "gap_marker":
            summary["lost_right" if record["reference"] else "lost_left"] += record["lost"]
            summary["saturated_gaps"] += record["saturated"]
        summary["damaged_words"] += record.get("damaged", 0)
        summary["problems"] += "problem" in record
    return summary
