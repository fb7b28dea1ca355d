"""Reference model of the Ravine-TMX crossbars, link schedule and trace path."""

from collections import deque
from dataclasses import dataclass, field

LINK_BYTES = 16
FABRIC_BYTES = 64
LANES = 4
LANE_GBPS = 32
ALIGN_MIN_WORDS = 16384
SKIP_SPACING = 2048

PROBE_WORDS = 8
FIFO_WORDS = 16
RING_WORDS = 1024
TIME_MASK = (1 << 32) - 1
FIELD_MAX = 0xFFFF
SAMPLES_PER_KEY = 255

KIND_IDLE = 0
KIND_FIRST = 1
KIND_CONTINUATION = 2
KIND_RESERVED = 3

SAMPLE = 0
KEY = 1
OVERFLOW = 2
DROP = 3
TRIGGER = 4
RECORD_NAMES = {SAMPLE: "sample", KEY: "key", OVERFLOW: "overflow", DROP: "drop", TRIGGER: "trigger"}

SOURCE_BIT = 1 << 125

RING_IDLE = 0
RING_RUNNING = 1
RING_TRIGGERED = 2
RING_STOPPED = 3


def get_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put_bits(value, high, low):
    if not 0 <= value < (1 << (high - low + 1)):
        raise ValueError(f"{value:#x} does not fit bits {high}:{low}")
    return value << low


def byte_at(value, index):
    return (value >> (8 * index)) & 0xFF


def descriptors(entry):
    return [byte_at(entry, i) for i in range(LINK_BYTES)]


def free_mask(entry):
    mask = 0
    for i, descriptor in enumerate(descriptors(entry)):
        if not descriptor & 0x80:
            mask |= 1 << i
    return mask


def free_bytes(mask):
    return [i for i in range(LINK_BYTES) if mask >> i & 1]


# Receive scatter

def rx_scatter(link_word, entry, slot):
    data = 0
    valid = 0
    # ascending, so the higher link byte wins a collision
    for i, descriptor in enumerate(descriptors(entry)):
        if descriptor & 0x80:
            shift = 8 * (descriptor & 0x3F)
            data = (data & ~(0xFF << shift)) | (byte_at(link_word, i) << shift)
            valid |= 1 << (descriptor & 0x3F)
    return data, valid, slot


# Transmit gather

def tx_gather(fabric_word, entry):
    link_word = 0
    for i, descriptor in enumerate(descriptors(entry)):
        if descriptor & 0x80:
            link_word |= byte_at(fabric_word, descriptor & 0x3F) << (8 * i)
    return link_word, free_mask(entry)


# Transmit link schedule

def tx_schedule(slots, count):
    """Word kinds from the start of the transmit direction, as ('align' | 'skip' | 'slot', slot)."""
    words = []
    number = 0
    slot = 0
    for index in range(count):
        # "16,384 words sent since the last ALIGN" counts the ALIGN itself,
        # so the test is on the number of the word being chosen
        if index == 0 or (number >= ALIGN_MIN_WORDS and slot == 0):
            words.append(("align", None))
            number = 1
            slot = 0
            continue
        if number % SKIP_SPACING == 0:
            words.append(("skip", None))
        else:
            words.append(("slot", slot))
            slot = (slot + 1) % slots
        number += 1
    return words


def link_figures(slots):
    count = 3 * (ALIGN_MIN_WORDS + slots + ALIGN_MIN_WORDS // SKIP_SPACING + 2)
    words = tx_schedule(slots, count)
    aligns = [i for i, (kind, _) in enumerate(words) if kind == "align"]
    interval = aligns[1] - aligns[0]
    if aligns[2] - aligns[1] != interval:
        raise AssertionError("ALIGN interval is not periodic")
    span = [kind for kind, _ in words[aligns[0]:aligns[1]]]
    slot_words = span.count("slot")
    link_gbps = LANES * LANE_GBPS
    return {
        "slots": slots,
        "interval": interval,
        "slot_words": slot_words,
        "skips": span.count("skip"),
        "link_gbps": link_gbps,
        "payload_share": slot_words / interval,
        "payload_gbps": link_gbps * slot_words / interval,
    }


# Trace framing on the link

class TxTraceFraming:
    def __init__(self):
        self.word = None
        self.position = 0

    def fill(self, kind, link_word, mask, egress):
        """Free bytes of one link word filled from the egress queue (a deque)."""
        if kind == "align":
            # a word cut short is sent again from byte 0
            self.position = 0
            return link_word
        if kind != "slot":
            return link_word
        for i in free_bytes(mask):
            if self.word is None:
                self.word = egress.popleft() if egress else 0
                self.position = 0
            link_word &= ~(0xFF << (8 * i))
            link_word |= byte_at(self.word, self.position) << (8 * i)
            self.position += 1
            if self.position == LINK_BYTES:
                self.word = None
                self.position = 0
        return link_word


class RxTraceFraming:
    def __init__(self):
        self.received = []

    def receive(self, kind, link_word, mask):
        """Downstream words completed by one popped link word."""
        if kind == "align":
            self.received = []
            return []
        if kind != "slot":
            return []
        words = []
        for i in free_bytes(mask):
            self.received.append(byte_at(link_word, i))
            if len(self.received) == LINK_BYTES:
                word = int.from_bytes(bytes(self.received), "little")
                self.received = []
                if word_kind(word) in (KIND_FIRST, KIND_CONTINUATION):
                    words.append(word | SOURCE_BIT)
        return words


# Trace records

def word_kind(word):
    return get_bits(word, 127, 126)


def record_type(word):
    return get_bits(word, 124, 122)


def word_source(word):
    return get_bits(word, 125, 125)


def first_word(type_code, body):
    return put_bits(KIND_FIRST, 127, 126) | put_bits(type_code, 124, 122) | body


def continuation_word(body):
    return put_bits(KIND_CONTINUATION, 127, 126) | body


def sample_record(bitmap, delta, changed):
    body = put_bits(bitmap, 121, 114) | put_bits(delta, 113, 98)
    for n, value in enumerate(changed[:6]):
        body |= put_bits(value, 97 - 16 * n, 82 - 16 * n)
    if len(changed) <= 6:
        return [first_word(SAMPLE, body)]
    extra = 0
    for n, value in enumerate(changed[6:]):
        extra |= put_bits(value, 124 - 16 * n, 109 - 16 * n)
    return [first_word(SAMPLE, body), continuation_word(extra)]


def key_record(time, values):
    body = put_bits(time, 121, 90)
    for k in range(5):
        body |= put_bits(values[k], 89 - 16 * k, 74 - 16 * k)
    extra = 0
    for k in range(5, 8):
        extra |= put_bits(values[k], 124 - 16 * (k - 5), 109 - 16 * (k - 5))
    return [first_word(KEY, body), continuation_word(extra)]


def overflow_record(count):
    return [first_word(OVERFLOW, put_bits(min(count, FIELD_MAX), 121, 106))]


def drop_record(count):
    return [first_word(DROP, put_bits(min(count, FIELD_MAX), 121, 106))]


def trigger_record(time):
    return [first_word(TRIGGER, put_bits(time, 121, 90))]


def probe_words(data):
    return tuple((data >> (16 * k)) & 0xFFFF for k in range(PROBE_WORDS))


def probe_data(values):
    return sum(value << (16 * k) for k, value in enumerate(values))


# Probe compression

class ProbeCompressor:
    """Records for one probe sample per cycle, with the trigger record ahead of the cycle's sample."""

    def __init__(self):
        self.armed = False
        self.sample_drops = 0
        self.written = []
        self.enable()

    def enable(self):
        self.last = None
        self.last_time = 0
        self.since_key = 0
        self.dropped = 0

    def start_capture(self):
        self.armed = True
        self.sample_drops = 0

    def cycle(self, time, valid, data, trig_in, ring_running, room, soft_trigger=False):
        """Words pushed into the local FIFO this cycle. room counts free entries.

        soft_trigger is a CTRL write with bit 5 set that takes effect at this
        edge, and it is ORed with trig_in. A write that also starts capture
        finds the ring not running, because start_capture follows its cycle.
        """
        words = []
        if (trig_in or soft_trigger) and ring_running and self.armed:
            self.armed = False
            words += trigger_record(time)
            self.written.append(("trigger", time, None))
        if valid:
            # The sample needs room for its words and one entry more, and a
            # trigger record of this cycle takes that entry.
            words += self.sample(time, data, room - 1)
        return words

    def sample(self, time, data, room):
        values = probe_words(data)
        bitmap = 0
        if self.last is not None:
            bitmap = sum(1 << k for k in range(PROBE_WORDS) if values[k] != self.last[k])
            if bitmap == 0:
                return []
        delta = (time - self.last_time) & TIME_MASK
        key = (self.last is None or self.dropped > 0
               or self.since_key >= SAMPLES_PER_KEY or delta > FIELD_MAX)

        words = []
        if self.dropped:
            words += overflow_record(self.dropped)
        if key:
            words += key_record(time, values)
        else:
            changed = [values[k] for k in range(PROBE_WORDS) if bitmap >> k & 1]
            words += sample_record(bitmap, delta, changed)

        if len(words) > room:
            self.dropped += 1
            self.sample_drops = min(self.sample_drops + 1, FIELD_MAX)
            return []

        if self.dropped:
            self.written.append(("overflow", time, self.dropped))
        self.written.append(("key" if key else "sample", time, values))
        self.dropped = 0
        self.last = values
        self.last_time = time
        self.since_key = 0 if key else self.since_key + 1
        return words


# Ring and trigger window

def is_local_trigger(word):
    return word_kind(word) == KIND_FIRST and word_source(word) == 0 and record_type(word) == TRIGGER


class TraceRing:
    def __init__(self, post_count=0):
        self.image = [0] * RING_WORDS
        self.post_count = post_count
        self.state = RING_IDLE
        self.wptr = 0
        self.trig_ptr = 0
        self.wrapped = False
        self.remaining = 0

    def start(self):
        self.state = RING_RUNNING
        self.wptr = 0
        self.wrapped = False

    def stop(self):
        self.state = RING_IDLE

    def write(self, word):
        if self.state not in (RING_RUNNING, RING_TRIGGERED):
            return False
        address = self.wptr
        self.image[address] = word
        self.wptr = (address + 1) % RING_WORDS
        if self.wptr == 0:
            self.wrapped = True
        if self.state == RING_TRIGGERED:
            self.remaining -= 1
            if self.remaining == 0:
                self.state = RING_STOPPED
        elif is_local_trigger(word):
            self.trig_ptr = address
            self.remaining = self.post_count
            # with POST_COUNT 0 the trigger record is the last word written
            self.state = RING_TRIGGERED if self.post_count else RING_STOPPED
        return True

    def words_in_order(self):
        if self.wrapped:
            return self.image[self.wptr:] + self.image[:self.wptr]
        return self.image[:self.wptr]


# Compressor, merge and ring together

class TraceSystem:
    """One core cycle per call: merge take, ring write, compressor and downstream pushes."""

    def __init__(self, post_count=0, forward=False, start_time=0):
        self.compressor = ProbeCompressor()
        self.ring = TraceRing(post_count)
        self.local = deque()
        self.down = deque()
        self.egress = deque()
        self.forward = forward
        self.time = start_time
        self.last_taken = "down"
        self.down_dropped = 0
        self.down_drops = 0
        self.egress_blocked = False
        self.egress_skips = 0
        self.ring_writes = []
        self.local_pushed = []
        self.local_taken = []
        self.down_taken = []
        self.egress_offers = []

    def start_capture(self):
        self.ring.start()
        self.compressor.start_capture()
        self.down_drops = 0
        self.egress_skips = 0

    def take(self):
        if self.local and (not self.down or self.last_taken == "down"):
            self.last_taken = "local"
            return self.local.popleft(), "local"
        if self.down:
            self.last_taken = "down"
            return self.down.popleft(), "down"
        return None, None

    def offer_egress(self, word):
        if self.egress_blocked and word_kind(word) == KIND_FIRST and record_type(word) == KEY:
            self.egress_blocked = False
        accepted = not self.egress_blocked and len(self.egress) < FIFO_WORDS
        self.egress_offers.append((word, accepted))
        if accepted:
            self.egress.append(word)
            return
        self.egress_blocked = True
        self.egress_skips = min(self.egress_skips + 1, FIELD_MAX)

    def push_down(self, word, room):
        need = 2 if self.down_dropped else 1
        if need > room:
            self.down_dropped += 1
            self.down_drops = min(self.down_drops + 1, FIELD_MAX)
            return
        if self.down_dropped:
            self.down.extend(w | SOURCE_BIT for w in drop_record(self.down_dropped))
            self.down_dropped = 0
        self.down.append(word)

    def cycle(self, valid=False, data=0, trig_in=False, down_word=None, soft_trigger=False):
        # Rooms and ring state as seen before this edge. A word taken by the
        # merge at this edge frees its entry only for the next cycle, so the
        # compressor never depends combinationally on the merge.
        local_room = FIFO_WORDS - len(self.local)
        down_room = FIFO_WORDS - len(self.down)
        running = self.ring.state == RING_RUNNING

        word, source = self.take()
        if word is not None:
            if self.ring.write(word):
                self.ring_writes.append(word)
            if source == "local":
                self.local_taken.append(word)
                if self.forward:
                    self.offer_egress(word)
            else:
                self.down_taken.append(word)

        pushed = self.compressor.cycle(self.time, valid, data, trig_in, running, local_room, soft_trigger)
        self.local.extend(pushed)
        self.local_pushed += pushed
        if down_word is not None:
            self.push_down(down_word, down_room)

        self.time = (self.time + 1) & TIME_MASK

    def idle(self):
        return not self.local and not self.down


# Decoder

@dataclass
class Record:
    source: int
    type: int
    first: int
    continuation: int = None
    complete: bool = True
    malformed: bool = False
    time: int = None
    delta: int = None
    bitmap: int = 0
    values: dict = field(default_factory=dict)
    count: int = None

    @property
    def name(self):
        return RECORD_NAMES.get(self.type, "reserved")


def needs_continuation(word):
    if record_type(word) == KEY:
        return True
    return record_type(word) == SAMPLE and bin(get_bits(word, 121, 114)).count("1") >= 7


def parse_record(first, continuation=None):
    kind = record_type(first)
    record = Record(source=word_source(first), type=kind, first=first, continuation=continuation)
    record.complete = continuation is not None or not needs_continuation(first)
    extra = continuation if continuation is not None else 0
    used_first = 0
    used_extra = 0

    if kind == SAMPLE:
        record.bitmap = get_bits(first, 121, 114)
        record.delta = get_bits(first, 113, 98)
        changed = [k for k in range(PROBE_WORDS) if record.bitmap >> k & 1]
        used_first = 8 + 16 + 16 * min(len(changed), 6)
        used_extra = 16 * max(len(changed) - 6, 0)
        for n, k in enumerate(changed[:6]):
            record.values[k] = get_bits(first, 97 - 16 * n, 82 - 16 * n)
        if record.complete:
            for n, k in enumerate(changed[6:]):
                record.values[k] = get_bits(extra, 124 - 16 * n, 109 - 16 * n)
    elif kind == KEY:
        record.time = get_bits(first, 121, 90)
        used_first = 32 + 16 * 5
        used_extra = 16 * 3
        for k in range(5):
            record.values[k] = get_bits(first, 89 - 16 * k, 74 - 16 * k)
        if record.complete:
            for k in range(5, 8):
                record.values[k] = get_bits(extra, 124 - 16 * (k - 5), 109 - 16 * (k - 5))
    elif kind in (OVERFLOW, DROP):
        record.count = get_bits(first, 121, 106)
        used_first = 16
    elif kind == TRIGGER:
        record.time = get_bits(first, 121, 90)
        used_first = 32
    else:
        record.malformed = True

    # unused bits must be zero
    if used_first < 122 and get_bits(first, 121 - used_first, 0):
        record.malformed = True
    if continuation is not None and get_bits(continuation, 124 - used_extra, 0):
        record.malformed = True
    return record


def split_sources(words):
    streams = {0: [], 1: []}
    for word in words:
        if word_kind(word) in (KIND_FIRST, KIND_CONTINUATION):
            streams[word_source(word)].append(word)
    return streams


def decode_stream(words):
    """Records of one source. Continuation words ahead of the first record start are skipped."""
    records = []
    pending = None
    orphans = 0
    for word in words:
        if word_kind(word) == KIND_FIRST:
            if pending is not None:
                records.append(parse_record(pending))
                pending = None
            if needs_continuation(word):
                pending = word
            else:
                records.append(parse_record(word))
        elif word_kind(word) == KIND_CONTINUATION:
            if pending is None:
                orphans += 1
            else:
                records.append(parse_record(pending, word))
                pending = None
    if pending is not None:
        records.append(parse_record(pending))
    return records, orphans


def decode_ring(words):
    """Per-source records of ring words given oldest first."""
    return {source: decode_stream(stream) for source, stream in split_sources(words).items()}


def sample_values(records):
    """(time, values) after every key and sample record whose values are known."""
    values = None
    time = None
    samples = []
    for record in records:
        if not record.complete or record.malformed:
            values = None
            continue
        if record.type == KEY:
            values = [record.values[k] for k in range(PROBE_WORDS)]
            time = record.time
        elif record.type == SAMPLE:
            if values is None:
                continue
            for k, value in record.values.items():
                values[k] = value
            time = (time + record.delta) & TIME_MASK
        elif record.type in (OVERFLOW, DROP):
            values = None
            continue
        else:
            continue
        samples.append((time, tuple(values)))
    return samples


def format_record(record):
    text = f"{'down' if record.source else 'local'} {record.name}"
    if record.time is not None:
        text += f" time={record.time}"
    if record.delta is not None:
        text += f" delta={record.delta} bitmap={record.bitmap:02x}"
    if record.count is not None:
        text += f" count={record.count}"
    if record.values:
        text += " " + " ".join(f"w{k}={v:04x}" for k, v in sorted(record.values.items()))
    if not record.complete:
        text += " (no continuation)"
    if record.malformed:
        text += " (malformed)"
    return text
