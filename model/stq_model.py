# Mollendo-STQ reference model

from collections import deque
from dataclasses import dataclass
from functools import partial

SLICES = 4
LOCAL_STREAMS = 256
DESCRIPTORS = 512
PARK_ENTRIES = 24
TRACK_ENTRIES = 32
SEQ_MASK = (1 << 24) - 1
HALF_RANGE = 1 << 23
COUNT_MAX = 0xFFFF

OKAY, SLVERR, DECERR = 0b00, 0b10, 0b11
FIXED, INCR, WRAP = 0b00, 0b01, 0b10
DOORBELL, SETUP = 0, 1

IDLE, BUSY = 0x0000, 0x0001
HEADER_BIT = 1 << 15
WRITE_BIT = 1 << 14
DONE_BIT = 1 << 13
ERROR_BIT = 1 << 12
HOP_LSB = 9

FLAG_BASE3 = 0x003
STRB_ERRORS, DECODE_ERRORS, FLAG_ERRORS, BURST_ERRORS = 0x004, 0x005, 0x006, 0x007

CONTROL = 0x000
LATE_DROPS, FULL_DROPS, DUP_DROPS, LOST_DROPS = 0x001, 0x002, 0x003, 0x004
DISABLED_DROPS, UNEXPECTED_EVENTS, PARK_OCCUPANCY = 0x005, 0x006, 0x007
LOST0, LOST15 = 0x010, 0x01F


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


class NotAccepted(Exception):
    pass


@dataclass
class Stream:
    expected: int = 0
    first: int = 0
    last: int = 0
    length: int = 1
    enable: bool = False
    lost: bool = False
    pointer: int = 0


@dataclass
class Descriptor:
    data: int
    stream: int
    sequence: int


class Slice:

    def __init__(self, index, park_entries):
        self.index = index
        self.park_entries = park_entries
        self.pool = [0] * DESCRIPTORS
        self.reset()

    def reset(self):
        self.streams = [Stream() for _ in range(LOCAL_STREAMS)]
        self.parked = []
        self.lane = deque()
        self.tracking = deque()
        self.counters = {address: 0 for address in range(LATE_DROPS, PARK_OCCUPANCY)}
        self.enable = 1

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNT_MAX)

    # FIFO entries

    def take(self, kind, local, word):
        if kind == SETUP:
            self.setup(local, word)
        else:
            self.doorbell(local, word & SEQ_MASK)

    def setup(self, local, word):
        first = bits(word, 24, 9)
        last = bits(word, 33, 9)
        size = (last - first + 1) % DESCRIPTORS or DESCRIPTORS

        # cap the chain at the ring size
        length = min(bits(word, 42, 8) + 1, size)
        self.streams[local] = Stream(
            expected=bits(word, 0, 24),
            first=first,
            last=last,
            length=length,
            enable=bool(bits(word, 50, 1)),
            pointer=first,
        )
        self.parked = [key for key in self.parked if key[0] != local]

    def doorbell(self, local, sequence):
        stream = self.streams[local]
        if not stream.enable or not self.enable:
            self.count(DISABLED_DROPS)
            return
        if stream.lost:
            self.count(LOST_DROPS)
            return

        distance = (sequence - stream.expected) & SEQ_MASK
        if distance == 0:
            self.release(local, sequence)

            # A re-injected doorbell is judged right after the one that released it,
            # before any later FIFO entry of any stream.
            key = (local, stream.expected)
            if key in self.parked:
                self.parked.remove(key)
                self.doorbell(*key)
        elif distance < HALF_RANGE:
            self.park(local, sequence)
        else:
            self.count(LATE_DROPS)

    def park(self, local, sequence):
        key = (local, sequence)
        if key in self.parked:
            self.count(DUP_DROPS)
        elif len(self.parked) >= self.park_entries:
            self.count(FULL_DROPS)
            self.streams[local].lost = True
            self.parked = [entry for entry in self.parked if entry[0] != local]
        else:
            self.parked.append(key)

    def release(self, local, sequence):
        stream = self.streams[local]
        index = stream.pointer
        for _ in range(stream.length):
            self.lane.append(Descriptor(self.pool[index], 4 * local + self.index, sequence))
            index = stream.first if index == stream.last else (index + 1) % DESCRIPTORS
        stream.pointer = index
        stream.expected = (stream.expected + 1) & SEQ_MASK

    # lane and completions

    def send(self):
        if not self.lane:
            return None
        head = self.lane[0]
        if bits(head.data, 127, 1):
            if len(self.tracking) >= TRACK_ENTRIES:
                return None
            self.tracking.append((head.stream >> 2, head.sequence))
        return self.lane.popleft()

    def complete(self, status):
        if not self.tracking:
            self.count(UNEXPECTED_EVENTS)
            return None
        local, sequence = self.tracking.popleft()
        return status, 4 * local + self.index, sequence

    # registers

    def lost_word(self, word):
        streams = self.streams[16 * word:16 * word + 16]
        return sum(1 << bit for bit, stream in enumerate(streams) if stream.lost)

    def register(self, write, address, data):
        if address == CONTROL:
            if write:
                self.enable = data & 1
            return False, self.enable
        if address in self.counters:
            if write:
                self.counters[address] = 0
            return False, self.counters[address]
        if address == PARK_OCCUPANCY and not write:
            return False, len(self.parked)
        if LOST0 <= address <= LOST15 and not write:
            return False, self.lost_word(address - LOST0)
        return True, 0


class StqModel:

    def __init__(self, park_entries=PARK_ENTRIES):
        self.slices = [Slice(index, park_entries) for index in range(SLICES)]
        self.staging = [0, 0, 0]
        self.core_in_reset = False
        self.reset_core_state()

    def reset_core_state(self):
        for slice_ in self.slices:
            slice_.reset()
        self.flag_base = 0
        self.flag_writes = deque()
        self.errors = {STRB_ERRORS: 0, DECODE_ERRORS: 0, FLAG_ERRORS: 0, BURST_ERRORS: 0}

    def count(self, address):
        self.errors[address] = min(self.errors[address] + 1, COUNT_MAX)

    # resets

    def assert_core_reset(self):
        self.core_in_reset = True
        self.reset_core_state()

    def release_core_reset(self):
        self.core_in_reset = False

    def reset_ring_state(self):
        self.staging = [0, 0, 0]

    # host writes

    def write(self, address, beats, size=5, burst=INCR, awid=0):
        if self.core_in_reset:
            raise NotAccepted("s_axi is in reset")
        if burst != INCR or size > 5:
            return awid, self.refuse_burst(address, len(beats))

        decode_error = False
        strobe_error = False
        start = address & ~((1 << size) - 1)
        for number, (data, strobes) in enumerate(beats):
            beat = (start + number * (1 << size)) & 0xFFFF
            if 0x4000 <= beat < 0x8000:
                self.count(DECODE_ERRORS)
                decode_error = True
            elif beat < 0x4000:
                strobe_error |= self.write_lanes(beat, data, strobes)
            else:
                strobe_error |= self.write_halves(beat, data, strobes)

        if decode_error:
            return awid, DECERR
        if strobe_error:
            return awid, SLVERR
        return awid, OKAY

    def refuse_burst(self, address, beats):
        self.count(BURST_ERRORS)
        if 0x4000 <= address < 0x8000:
            for _ in range(beats):
                self.count(DECODE_ERRORS)
            return DECERR
        return SLVERR

    def write_lanes(self, beat, data, strobes):
        error = False
        kind = SETUP if beat >= 0x2000 else DOORBELL
        local = bits(beat, 5, 8)
        for lane in range(SLICES):
            lane_strobes = bits(strobes, 8 * lane, 8)
            if lane_strobes == 0:
                continue
            if lane_strobes != 0xFF:
                self.count(STRB_ERRORS)
                error = True
                continue
            self.slices[lane].take(kind, local, bits(data, 64 * lane, 64))
        return error

    def write_halves(self, beat, data, strobes):
        error = False
        for half in range(2):
            half_strobes = bits(strobes, 16 * half, 16)
            if half_strobes == 0:
                continue
            if half_strobes != 0xFFFF:
                self.count(STRB_ERRORS)
                error = True
                continue
            word_address = (beat & ~31) + 16 * half
            pool = self.slices[bits(word_address, 13, 2)].pool
            pool[bits(word_address, 4, 9)] = bits(data, 128 * half, 128)
        return error

    # transmit side

    def send(self, lane):
        return self.slices[lane].send()

    def event(self, data):
        if self.core_in_reset:
            raise NotAccepted("cevt is in reset")
        lane = bits(data, 0, 2)
        record = self.slices[lane].complete(bits(data, 2, 30))
        if record is None:
            return
        status, stream, sequence = record
        address = (self.flag_base + 16 * stream) & ((1 << 64) - 1)
        high = (status << 34) | (stream << 24) | sequence
        self.flag_writes.append((address, (high << 64) | sequence))

    def flag_response(self, response):
        if response != OKAY:
            self.count(FLAG_ERRORS)

    # register ring

    def answers_at_once(self, hop, write, address):
        return self.core_in_reset or (hop == 0 and write and address < FLAG_BASE3)

    def register_access(self, hop, write, address, data):
        if hop == 0 and write and address < FLAG_BASE3:
            self.staging[address] = data
            return False, data
        if self.core_in_reset:
            return True, data if write else 0

        if hop == 0:
            error, value = self.top_register(write, address, data)
        else:
            error, value = self.slices[hop - 1].register(write, address, data)
        if write:
            return error, data
        return error, 0 if error else value

    def top_register(self, write, address, data):
        if address == FLAG_BASE3 and write:
            staged = self.staging[0] | self.staging[1] << 16 | self.staging[2] << 32
            self.flag_base = data << 48 | staged
            return False, data
        if address <= FLAG_BASE3:
            return False, bits(self.flag_base, 16 * address, 16)
        if address in self.errors:
            if write:
                self.errors[address] = 0
            return False, self.errors[address]
        return True, 0


class RingNode:

    def __init__(self, access, at_once, core_latency):
        self.access = access
        self.at_once = at_once
        self.core_latency = core_latency
        self.output = BUSY
        self.clear()

    def clear(self):
        self.seen_idle = False
        self.data_next = False
        self.taken = None
        self.reply = []

    def clock(self, word, in_reset):
        if in_reset:
            self.clear()
            self.output = BUSY
        else:
            self.output = self.next_word(word)

    def next_word(self, word):
        if word == IDLE:
            self.seen_idle = True

        # Words that arrive while the node holds an access are dropped.
        if self.reply:
            return self.reply.pop(0)

        # Take the word after a header as its data, whatever its value.
        if self.data_next:
            self.data_next = False
            if self.taken is None:
                return word
            write, address = self.taken
            self.taken = None
            wait = 0 if self.at_once(write, address) else self.core_latency - 2
            error, value = self.access(write, address, word)
            header = HEADER_BIT | DONE_BIT | address
            header |= (WRITE_BIT if write else 0) | (ERROR_BIT if error else 0)
            self.reply = [IDLE] * wait + [header, value]
            return self.reply.pop(0)

        if word & HEADER_BIT:
            self.data_next = True
            if not self.seen_idle or word & DONE_BIT:
                return word
            if bits(word, HOP_LSB, 3):
                return word - (1 << HOP_LSB)
            self.taken = (bool(word & WRITE_BIT), bits(word, 0, 9))
            return IDLE

        return word


class Ring:

    # The top node sees the pin after its two-flop synchronizer, and each slice two
    # registers later, one in the top and one in the slice.
    RESET_DELAYS = (2, 4, 4, 4, 4)

    def __init__(self, model, core_latency=6):
        if core_latency not in (6, 7):
            raise ValueError("a core access answers after 6 or 7 ring cycles")
        self.model = model
        self.nodes = [RingNode(partial(model.register_access, hop),
                               partial(model.answers_at_once, hop), core_latency)
                      for hop in range(5)]
        depth = max(self.RESET_DELAYS) + 1
        self.pin_low = deque([True] * depth, maxlen=depth)

    @property
    def output(self):
        return self.nodes[-1].output

    def clock(self, word, reset_pin_low=False):
        self.pin_low.appendleft(reset_pin_low)
        inputs = [word] + [node.output for node in self.nodes[:-1]]
        for node, delay, node_input in zip(self.nodes, self.RESET_DELAYS, inputs):
            node.clock(node_input, self.pin_low[delay])
        if self.pin_low[self.RESET_DELAYS[0]]:
            self.model.reset_ring_state()
        return self.output
