import math

# SIZES
SLICES = 4
BANKS = 4
ROWS = 512
BEARERS = 512
CORE_PERIOD_NS = 8.333
BUCKET_PERIOD_MIN = 2048
BUCKET_PERIOD_MAX = 128849018
BUCKET_PERIOD_RESET = 120000
MASK32 = 0xFFFFFFFF
MASK16 = 0xFFFF

# APB ADDRESSES
ID = 0x000
STATUS = 0x004
BUCKET_PERIOD = 0x010
BUCKET_STATE = 0x014
STATS_CMD = 0x020
STATS_MATCHED = 0x024
STATS_DELAY_SUM = 0x028
STATS_LOSS_MAX = 0x02C
STATS_SHIFT = 0x030
DELAY_ALARM = 0x034
BEARER_EN = 0x040
TAP_A_DROP = 0x080
TAP_B_DROP = 0x084
INSERTS = 0x088
LOOKUPS = 0x08C
DISABLED_DROP = 0x090
LOOKUP_MISS = 0x094
PARITY_ERRORS = 0x098
RECORDS = 0x09C
SLICE_DUP = 0x0A0
SLICE_COLLISION = 0x0A4
ALARMS = 0x0C0
ID_VALUE = 0x50435201
DELAY_ALARM_RESET = MASK32

OP_SNAPSHOT = 0
OP_SNAPSHOT_CLEAR = 1
OP_CLEAR_ALL = 2


class Ambiguous(Exception):
    """The outcome depends on sweep progress or on where a bucket boundary falls."""


# SIGNATURE

def crc32c(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def field_masks(header, length):
    """Per-byte AND masks of the 64-byte window."""
    masks = [0] * 64

    def byte(i):
        return header[i] if i < length else 0

    def select(first, last, mask=0xFF):
        for i in range(first, last + 1):
            if 0 <= i < 64:
                masks[i] = mask

    version = byte(0) >> 4
    if version == 4:
        ihl = max(byte(0) & 0x0F, 5)
        select(4, 5)
        select(9, 9)
        select(12, 19)
        protocol = byte(9)
        l4 = 4 * ihl
    elif version == 6:
        select(1, 1, 0x0F)
        select(2, 3)
        select(6, 6)
        select(8, 39)
        protocol = byte(6)
        l4 = 40
    else:
        select(0, 63)
        return masks

    if protocol == 6:
        select(l4, l4 + 7)
        doff = byte(l4 + 12) >> 4 if l4 + 12 < 64 else 5
        payload = l4 + 4 * max(doff, 5)
    elif protocol == 17:
        select(l4, l4 + 3)
        payload = l4 + 8
    else:
        payload = l4
    select(payload, payload + 3)
    return masks


def masked_image(header, length):
    """Image of the beats up to tlast, 8 bytes a beat, with absent bytes zero."""
    masks = field_masks(header, length)
    beats, _ = header_beats(length)
    return bytes((header[i] & masks[i]) if i < length else 0 for i in range(8 * beats))


def signature(header, length):
    return crc32c(masked_image(header, length))


def split_signature(value):
    return (value >> 30) & 3, (value >> 21) & 0x1FF, value & 0x1FFFFF


# STATISTICS

class BearerStats:
    def __init__(self):
        self.matched = 0
        self.delay_sum = 0
        self.loss = 0
        self.delay_max = 0

    def frozen(self):
        return (self.matched == MASK32 or self.delay_sum == MASK32
                or self.loss == MASK16 or self.delay_max == MASK16)

    def match(self, delay, shift):
        if self.frozen():
            return
        scaled = delay >> shift
        self.matched = min(self.matched + 1, MASK32)
        self.delay_sum = min(self.delay_sum + scaled, MASK32)
        self.delay_max = min(max(self.delay_max, scaled), MASK16)

    def lose(self):
        if self.frozen():
            return
        self.loss = min(self.loss + 1, MASK16)

    def words(self):
        return self.matched, self.delay_sum, (self.loss << 16) | self.delay_max


class Entry:
    def __init__(self, tag, time, bearer, bucket_low, bucket_high):
        self.tag = tag
        self.time = time
        self.bearer = bearer
        self.bucket_low = bucket_low
        self.bucket_high = bucket_high
        self.parity_bad = False

    def row_value(self):
        """The 64-bit bank row: valid, tag, time, bearer and even parity."""
        value = (1 << 63) | (self.tag << 42) | ((self.time & MASK32) << 10) | (self.bearer << 1)
        return value | (bin(value).count("1") & 1)


# CORRELATOR

class Correlator:
    """Transaction model of the chip.

    Operations carry the time (ns after core reset release) at which their
    header starts on its tap. The slice acts on a request somewhere within
    `latency_ns` after that, and the bucket timer starts within `skew_ns` of
    the release, so every operation has a range of possible buckets. Where
    the outcome differs across that range, Ambiguous is raised: tests must
    keep clear of such cases.
    """

    def __init__(self, latency_ns=1200.0, skew_ns=500.0, write_ns=1500.0, core_period_ns=CORE_PERIOD_NS):
        self.core_period_ns = core_period_ns
        self.latency_ns = latency_ns
        self.skew_ns = skew_ns
        self.write_ns = write_ns
        self.tap_drops = [0, 0]
        self.core_reset(0.0)

    def core_reset(self, release_ns):
        self.origin_ns = release_ns
        self.period = BUCKET_PERIOD_RESET
        self.shift = 0
        self.enables = [False] * BEARERS
        self.stats = [BearerStats() for _ in range(BEARERS)]
        self.rows = [dict() for _ in range(SLICES)]
        self.sequence = 0
        self.records = []
        self.counters = {
            INSERTS: 0, LOOKUPS: 0, DISABLED_DROP: 0, LOOKUP_MISS: 0,
            PARITY_ERRORS: 0, RECORDS: 0, ALARMS: 0,
        }
        self.delay_alarm = DELAY_ALARM_RESET
        self.alarm_change = None
        self.alarms_open = 0
        for s in range(SLICES):
            self.counters[SLICE_DUP + 8 * s] = 0
            self.counters[SLICE_COLLISION + 8 * s] = 0
        self.now = release_ns

    # registers
    def set_period(self, at_ns, period):
        if not BUCKET_PERIOD_MIN <= period <= BUCKET_PERIOD_MAX:
            return False
        if at_ns - self.origin_ns + self.skew_ns >= min(period, self.period) * self.core_period_ns:
            raise Ambiguous("bucket period changed after the first period could have ended")
        self.period = period
        return True

    def set_delay_alarm(self, at_ns, value):
        """A threshold write whose access starts at at_ns and ends within write_ns."""
        self.alarm_change = (at_ns, at_ns + self.write_ns, self.delay_alarm, value & MASK32)
        self.delay_alarm = value & MASK32

    def threshold_for(self, t_ns):
        """Old and new threshold for a record of a header that starts at t_ns, equal where only one applies."""
        if self.alarm_change is None:
            return self.delay_alarm, self.delay_alarm
        start, end, old, new = self.alarm_change
        if t_ns + self.latency_ns < start:
            return old, old
        if t_ns > end:
            return new, new
        return old, new

    def alarms_range(self):
        """Lowest and highest possible ALARMS count."""
        count = self.counters[ALARMS]
        return count & MASK32, (count + self.alarms_open) & MASK32

    def enable_bearers(self, bearers, enable=True):
        for b in bearers:
            self.enables[b] = enable

    def register(self, address):
        if address == TAP_A_DROP:
            return self.tap_drops[0] & MASK32
        if address == TAP_B_DROP:
            return self.tap_drops[1] & MASK32
        if address == STATS_SHIFT:
            return self.shift
        if address == BUCKET_PERIOD:
            return self.period
        if address == DELAY_ALARM:
            return self.delay_alarm
        if BEARER_EN <= address < BEARER_EN + 64:
            word = (address - BEARER_EN) // 4
            return sum(1 << i for i in range(32) if self.enables[32 * word + i])
        return self.counters[address] & MASK32

    # buckets
    def bucket_ns(self):
        return self.period * self.core_period_ns

    def bucket(self, t_ns):
        return max(0, math.floor((t_ns - self.origin_ns) / self.bucket_ns()))

    def bucket_range(self, t_ns):
        return (self.bucket(t_ns - self.skew_ns),
                self.bucket(t_ns + self.latency_ns + self.skew_ns))

    def retire(self, low):
        """Sweep every entry that is surely gone by bucket `low`."""
        for s in range(SLICES):
            for row in list(self.rows[s]):
                kept = []
                for e in self.rows[s][row]:
                    if low >= e.bucket_high + 4:
                        if e.parity_bad:
                            self.counters[PARITY_ERRORS] += 1
                        else:
                            self.stats[e.bearer].lose()
                    else:
                        kept.append(e)
                if kept:
                    self.rows[s][row] = kept
                else:
                    del self.rows[s][row]

    def advance(self, t_ns):
        if t_ns + 1e-6 < self.now:
            raise ValueError("operations out of time order")
        self.now = t_ns
        low, high = self.bucket_range(t_ns)
        self.retire(low)
        return low, high

    @staticmethod
    def doubtful(entry, high):
        return high >= entry.bucket_low + 3

    # operations
    def insert(self, t_ns, header, length, time, bearer):
        low, high = self.advance(t_ns)
        if not self.enables[bearer]:
            self.counters[DISABLED_DROP] += 1
            return None
        self.counters[INSERTS] += 1
        slice_, row, tag = split_signature(signature(header, length))
        entries = self.rows[slice_].get(row, [])
        same_bank = []
        for e in entries:
            if self.doubtful(e, high):
                raise Ambiguous(f"insert at {t_ns} ns meets an entry under sweep")
            candidates = {b % BANKS for b in range(e.bucket_low, e.bucket_high + 1)}
            current = {b % BANKS for b in range(low, high + 1)}
            if candidates & current:
                if len(candidates) > 1 or len(current) > 1:
                    raise Ambiguous(f"insert at {t_ns} ns: bank of an earlier entry is uncertain")
                same_bank.append(e)
        new_entry = Entry(tag, time & MASK32, bearer, low, high)
        if same_bank and same_bank[0].parity_bad:
            self.counters[PARITY_ERRORS] += 1
            entries.remove(same_bank[0])
            same_bank = []
        if same_bank:
            old = same_bank[0]
            if old.tag == tag:
                self.counters[SLICE_DUP + 8 * slice_] += 1
                return "duplicate"
            self.counters[SLICE_COLLISION + 8 * slice_] += 1
            entries.remove(old)
            entries.append(new_entry)
            self.rows[slice_][row] = entries
            return "collision"
        entries.append(new_entry)
        self.rows[slice_][row] = entries
        return "written"

    def lookup(self, t_ns, header, length, time):
        low, high = self.advance(t_ns)
        self.counters[LOOKUPS] += 1
        slice_, row, tag = split_signature(signature(header, length))
        hits = []
        entries = self.rows[slice_].get(row, [])
        if any(e.parity_bad for e in entries):
            self.counters[PARITY_ERRORS] += 1
        for e in entries:
            if e.tag != tag or e.parity_bad:
                continue
            if self.doubtful(e, high):
                raise Ambiguous(f"lookup at {t_ns} ns may race the sweep")
            hits.append(e)
        if not hits:
            self.counters[LOOKUP_MISS] += 1
            return None
        hits.sort(key=lambda e: e.bucket_low)
        if len(hits) > 1 and hits[0].bucket_high >= hits[1].bucket_low:
            raise Ambiguous(f"lookup at {t_ns} ns: order of two hits is uncertain")
        entry = hits[0]
        self.rows[slice_][row].remove(entry)
        if not self.rows[slice_][row]:
            del self.rows[slice_][row]
        delay = (time - entry.time) & MASK32
        self.stats[entry.bearer].match(delay, self.shift)
        self.counters[RECORDS] += 1
        old, new = self.threshold_for(t_ns)
        alarm = (delay > old, delay > new)
        if alarm[0] and alarm[1]:
            self.counters[ALARMS] += 1
        elif alarm[0] != alarm[1]:
            self.alarms_open += 1
        record = {"slice": slice_, "bearer": entry.bearer, "delay": delay,
                  "sequence": self.sequence, "alarm": alarm}
        self.sequence = (self.sequence + 1) & MASK16
        self.records.append(record)
        return record

    def flip_bit(self, header, length, time):
        """Mark the live entry of this header as holding a flipped bit and return its row and value."""
        slice_, row, tag = split_signature(signature(header, length))
        for e in self.rows[slice_].get(row, []):
            if e.tag == tag and e.time == time & MASK32 and not e.parity_bad:
                e.parity_bad = True
                return row, e.row_value()
        raise ValueError("no live entry to corrupt")

    def settle(self, from_ns, to_ns):
        """Sweep up to from_ns and require that no sweep result can land before to_ns."""
        self.advance(from_ns)
        _, high = self.bucket_range(to_ns)
        for s in range(SLICES):
            for entries in self.rows[s].values():
                for e in entries:
                    if self.doubtful(e, high):
                        raise Ambiguous(f"an entry of bearer {e.bearer} may be swept between "
                                        f"{from_ns} and {to_ns} ns")

    # statistics commands
    def stats_command(self, op, bearer=0, shift=0):
        if op == OP_SNAPSHOT:
            return self.stats[bearer].words()
        if op == OP_SNAPSHOT_CLEAR:
            words = self.stats[bearer].words()
            self.stats[bearer] = BearerStats()
            return words
        if op == OP_CLEAR_ALL:
            self.stats = [BearerStats() for _ in range(BEARERS)]
            self.shift = shift & 0xF
            return None
        raise ValueError("bad statistics operation")


# HEADERS

def header_beats(length):
    beats = (length + 7) // 8
    last_keep = (1 << (length - 8 * (beats - 1))) - 1
    return beats, last_keep


# EGRESS TIMING
# Core edges are numbered as the bench counts them. A header's first beat written into its FIFO after
# edge n is readable at edge n + 3, and the signature unit reads one beat per passed edge from there.
FIFO_CROSSING_EDGES = 3
EGRESS_CYCLES = 9  # last beat read to the edge that loads rec_tvalid
INSERT_GATE_CYCLES = 15  # last front-end edge passed after an isolated insert, in its own cycles
HIT_GATE_CYCLES = 17  # the same after an isolated lookup that hits
BUCKET_GATE_EDGES = (3, 11)  # front-end edges passed after the edge that advances ctl_bucket


def first_bucket_edge(release_edge, period):
    """Edge that first advances ctl_bucket, counted from the first core edge after core_rst_n rises."""
    return release_edge + 1 + period


class FrontEndGate:
    """Edges that the front-end gate passes in an otherwise idle chip."""

    def __init__(self):
        self.open = []

    def last_read_edge(self, write_edge, beats):
        readable = write_edge + FIFO_CROSSING_EDGES
        return readable + (0 if self.passes(readable) else 1) + beats - 1

    def passes(self, edge):
        return any(first <= edge <= last for first, last in self.open)

    def insert(self, write_edge, beats=8):
        start = write_edge + FIFO_CROSSING_EDGES
        self.open.append((start + 1, self.last_read_edge(write_edge, beats) + INSERT_GATE_CYCLES))

    def hit(self, write_edge, beats=8):
        start = write_edge + FIFO_CROSSING_EDGES
        self.open.append((start + 1, self.last_read_edge(write_edge, beats) + HIT_GATE_CYCLES))

    def bucket(self, advance_edge):
        self.open.append((advance_edge + BUCKET_GATE_EDGES[0], advance_edge + BUCKET_GATE_EDGES[1]))

    def record_cycles(self, write_edge, beats=8):
        """Cycles from the last beat read, as the bench derives it for a gate that is open, to rec_tvalid."""
        readable = write_edge + FIFO_CROSSING_EDGES
        return self.last_read_edge(write_edge, beats) + EGRESS_CYCLES - (readable + beats - 1)
