"""Reference model of the Sailfish-PFV field stream, its tables and its control ring frames."""

LANE_LIMIT = 10
ACCEPT_BASE = 192
FRAME_BYTES = 20

SPACE_CONTROL = 0
SPACE_TABLE = 1
SPACE_BOUNDS = 2
SPACE_DFA = 3
SPACE_ACCEPT = 4

ADDR_CONTROL = 0x0001

COUNTER_NAMES = ("opened", "released", "kept", "dropped", "sop_closes", "outside", "cut")


class TableMissing(Exception):
    """The stream reached a table word that no frame has written."""


# Ring frames

def frame(ring_id, space, addr, data=0, read=False, spare=0):
    """Encode one 20-byte frame; spare sets header bits 5:3, which make it a frame for nobody."""
    header = 0x80 | (0x40 if read else 0) | ((spare & 7) << 3) | (ring_id & 7)
    body = [header, space & 0xFF, addr & 0xFF, (addr >> 8) & 0xFF]
    body += [(data >> (8 * k)) & 0xFF for k in range(16)]
    return bytes(body)


def decode_frame(raw):
    if len(raw) != FRAME_BYTES or not raw[0] & 0x80:
        raise ValueError("not a frame")
    data = 0
    for k in range(16):
        data |= raw[4 + k] << (8 * k)
    return {
        "read": bool(raw[0] & 0x40),
        "spare": (raw[0] >> 3) & 7,
        "ring_id": raw[0] & 7,
        "space": raw[1],
        "addr": raw[2] | (raw[3] << 8),
        "data": data,
    }


def table_entry(lanes_mask, root, fold=False, spare=0):
    """spare fills the ignored bits 63:25."""
    return (lanes_mask & 0xFFFF) | ((root & 0xFF) << 16) | ((1 if fold else 0) << 24) | ((spare << 25) & (2**64 - 1))


def table_frame(ring_id, bank, field_type, entry):
    return frame(ring_id, SPACE_TABLE, ((bank & 1) << 7) | (field_type & 0x7F), entry)


def bounds_frame(ring_id, lane, bounds):
    """bounds: the 15 values bound_1 .. bound_15."""
    if len(bounds) != 15:
        raise ValueError("15 bounds")
    data = sum((b & 0xFF) << (8 * k) for k, b in enumerate(bounds))
    return frame(ring_id, SPACE_BOUNDS, lane & 0xF, data)


def dfa_frame(ring_id, lane, state, next_states):
    if len(next_states) != 16:
        raise ValueError("16 next states")
    data = sum((s & 0xFF) << (8 * c) for c, s in enumerate(next_states))
    return frame(ring_id, SPACE_DFA, ((lane & 0xF) << 8) | (state & 0xFF), data)


def accept_frame(ring_id, lane, quarter, entries):
    """entries: 16 pairs (report, group) for states 192 + 16 * quarter + k."""
    data = 0
    for k, (report, group) in enumerate(entries):
        data |= (((1 if report else 0) << 6) | (group & 0x3F)) << (8 * k)
    return frame(ring_id, SPACE_ACCEPT, ((lane & 0xF) << 8) | (quarter & 3), data)


def control_frame(ring_id, enable):
    return frame(ring_id, SPACE_CONTROL, ADDR_CONTROL, 1 if enable else 0)


# Tables

class Tables:
    """Everything the ring writes into one block, and what each lane has seen written."""

    def __init__(self, ring_id):
        self.ring_id = ring_id
        self.entries = {}
        self.bounds = {}
        self.rows = {}
        self.accept = {}
        self.enable = 0

    def copy(self):
        other = Tables(self.ring_id)
        other.entries = dict(self.entries)
        other.bounds = dict(self.bounds)
        other.rows = dict(self.rows)
        other.accept = dict(self.accept)
        other.enable = self.enable
        return other

    def clear(self, dfa=False, table=False):
        """A memory test leaves the selected SRAMs all zero; bounds and accept maps are flops and stay."""
        if dfa:
            for lane in range(LANE_LIMIT):
                for state in range(256):
                    self.rows[(lane, state)] = [0] * 16
        if table:
            for bank in range(2):
                for index in range(128):
                    self.entries[(bank, index)] = 0

    def apply(self, raw):
        """Act on one frame as the block does; returns True if it was a write to this block."""
        f = decode_frame(raw)
        if f["spare"] or f["ring_id"] != self.ring_id or f["read"]:
            return False
        space, addr, data = f["space"], f["addr"], f["data"]
        if space == SPACE_CONTROL:
            if addr == ADDR_CONTROL:
                self.enable = data & 1
        elif space == SPACE_TABLE:
            self.entries[((addr >> 7) & 1, addr & 0x7F)] = data & (2**64 - 1)
        elif space == SPACE_BOUNDS:
            self.bounds[addr & 0xF] = [None] + [(data >> (8 * k)) & 0xFF for k in range(15)]
        elif space == SPACE_DFA:
            lane = (addr >> 8) & 0xF
            self.rows[(lane, addr & 0xFF)] = [(data >> (8 * c)) & 0xFF for c in range(16)]
        elif space == SPACE_ACCEPT:
            lane = (addr >> 8) & 0xF
            quarter = addr & 3
            for k in range(16):
                byte = (data >> (8 * k)) & 0xFF
                self.accept[(lane, quarter * 16 + k)] = ((byte >> 6) & 1, byte & 0x3F)
        return True

    def entry(self, bank, index):
        key = (bank, index)
        if key not in self.entries:
            raise TableMissing("table entry bank %d type %d" % key)
        return self.entries[key]

    def byte_class(self, lane, value):
        if lane not in self.bounds:
            raise TableMissing("class bounds of lane %d" % lane)
        bounds = self.bounds[lane]
        for i in range(15, 0, -1):
            if value >= bounds[i]:
                return i
        return 0

    def step(self, lane, state, value):
        key = (lane, state)
        if key not in self.rows:
            raise TableMissing("DFA row lane %d state %d" % key)
        return self.rows[key][self.byte_class(lane, value)]

    def report(self, lane, state):
        """Group reported by a record that ends in state, or None."""
        if state < ACCEPT_BASE:
            return None
        key = (lane, state - ACCEPT_BASE)
        if key not in self.accept:
            raise TableMissing("accept map lane %d state %d" % (lane, state))
        report, group = self.accept[key]
        return group if report else None


def fold(value):
    return value + 0x20 if 0x41 <= value <= 0x5A else value


def run_record(tables, lane, root, payload, folded):
    state = root
    for value in payload:
        state = tables.step(lane, state, fold(value) if folded else value)
    return tables.report(lane, state)


# Stream

class Stream:
    """Walker, lanes and merge of one block between two core resets.

    beat() returns the verdicts that the beat closes, each (flow, match, lane_matches),
    where lane_matches[l] is the part of match that lane l reported.
    """

    def __init__(self, tables, lanes):
        if not 6 <= lanes <= LANE_LIMIT:
            raise ValueError("LANES from 6 to 10")
        self.tables = tables
        self.lanes = lanes
        self.lane_mask = (1 << lanes) - 1
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.open = False
        self.flow = 0
        self.lane_matches = [0] * LANE_LIMIT
        self.record = None
        self.lane_bytes = [0] * LANE_LIMIT

    def _start_record(self, length, field_type):
        entry = self.tables.entry(field_type >> 7 & 1, field_type & 0x7F)
        mask = entry & 0xFFFF & self.lane_mask
        record = {
            "length": length,
            "lanes": [l for l in range(self.lanes) if mask >> l & 1],
            "root": (entry >> 16) & 0xFF,
            "fold": bool(entry >> 24 & 1),
            "payload": bytearray(),
        }
        if mask:
            self.counters["kept"] += 1
        else:
            self.counters["dropped"] += 1
        self.record = record
        if length == 0:
            self._end_record()

    def _end_record(self):
        record = self.record
        self.record = None
        for lane in record["lanes"]:
            group = run_record(self.tables, lane, record["root"], record["payload"], record["fold"])
            if group is not None:
                self.lane_matches[lane] |= 1 << group

    def _close(self):
        if self.record is not None:
            self.counters["cut"] += 1
            self._end_record()
        self.open = False
        self.counters["released"] += 1
        match = 0
        for m in self.lane_matches:
            match |= m
        return (self.flow, match, list(self.lane_matches))

    def beat(self, data, nbytes, sop, eop, field_type, flow):
        verdicts = []
        count = min(max(nbytes, 0), 32)
        self.lane_bytes = [0] * LANE_LIMIT
        if sop:
            if self.open:
                self.counters["sop_closes"] += 1
                verdicts.append(self._close())
            self.open = True
            self.flow = flow & 0xFFFF
            self.lane_matches = [0] * LANE_LIMIT
            self.record = None
            self.counters["opened"] += 1
        elif not self.open:
            self.counters["outside"] += 1
            return verdicts
        for value in data[:count]:
            if self.record is None:
                self._start_record(value, field_type)
            else:
                record = self.record
                record["payload"].append(value)
                for lane in record["lanes"]:
                    self.lane_bytes[lane] += 1
                if len(record["payload"]) == record["length"]:
                    self._end_record()
        if eop:
            verdicts.append(self._close())
        return verdicts
