"""Timing-free reference model of Lugoj-TOFH: events take effect in the order given, and cycle timing is left to the testbench."""

from collections import deque
from dataclasses import dataclass

FIFO_DEPTH = 512
COUNTER_COUNT = 8192
BANK_COUNT = 8
BANK_DEPTH = 1024
COUNTER_MAX = 0xFFFF_FFFF
EVENT_MODULUS = 1 << 32
TOF_MODULUS = 1 << 15
ID_VALUE = 0x544F_4648

# Register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
FLAGS = 0x03
IRQ_ENABLE = 0x04
COMMAND = 0x05
REGION = 0x06
PROBE = 0x07
COUNTER_INDEX = 0x08
COUNTER_LOAD = 0x09
SNAP_CYCLES = 0x18
SNAP_POPS = 0x19
SNAP_EMPTY = 0x1A
EDGE_BASE = 0x20

EVENT_COUNTERS = {
    0x10: "DROP_LINK",
    0x11: "DROP_NO_TRIGGER",
    0x12: "DROP_EARLY",
    0x13: "DROP_REGION",
    0x14: "DISCARD_DISABLED",
    0x15: "HITS_ACCEPTED",
    0x16: "TRIGGERS",
}

# Register bits
ACQUIRE = 1 << 0

IDLE = 1 << 0
READY = 1 << 1
READOUT_BUSY = 1 << 2
LINK_READY = 1 << 3

READOUT_DONE = 1 << 0
WRITE_REFUSED = 1 << 1
LINK_DROP = 1 << 2
START_REFUSED = 1 << 3

START_READOUT = 1 << 0
ARM_PROBE = 1 << 1
SNAPSHOT = 1 << 2

# Receiver results
STORED = "stored"
REFUSED = "refused"
IGNORED = "ignored"


def trigger_word(toa):
    return 1 << 31 | (toa % TOF_MODULUS) << 16


def hit_word(toa, x, y):
    if not (0 <= x < 256 and 0 <= y < 256):
        raise ValueError(f"pixel ({x}, {y}) is outside the 8-bit range")
    return (toa % TOF_MODULUS) << 16 | y << 8 | x


def find_bin(tof, edges):
    """Binary search exactly as the hardware does it, also for edges out of order."""
    result = 0
    for step in (16, 8, 4, 2, 1):
        if tof >= edges[result + step]:
            result += step
    return result


def find_superpixel(x, y, x_origin, y_origin, shift):
    """Return (sx, sy), or None for a pixel outside the 16x16 grid."""
    dx = x - x_origin
    dy = y - y_origin
    if dx < 0 or dy < 0:
        return None
    sx = dx >> shift
    sy = dy >> shift
    if sx >= 16 or sy >= 16:
        return None
    return sx, sy


def counter_index(bin_number, sx, sy):
    return sy << 9 | sx << 5 | bin_number


def split_index(index):
    """Return (bin, sx, sy) of a counter index."""
    return index & 31, index >> 5 & 15, index >> 9 & 15


def rotate_row(sy):
    """{sy[1:0], sy[2]} as a 3-bit number."""
    return (sy & 3) << 1 | (sy >> 2 & 1)


def bank_of(bin_number, sx, sy):
    return (bin_number ^ sx ^ rotate_row(sy)) & 7


def bank_address(index):
    """Return (bank, address) of a counter index."""
    bin_number, sx, sy = split_index(index)
    return bank_of(bin_number, sx, sy), sy << 6 | sx << 2 | bin_number >> 3


def index_at(bank, address):
    """Inverse of bank_address."""
    sy = address >> 6 & 15
    sx = address >> 2 & 15
    low_bits = (bank ^ sx ^ rotate_row(sy)) & 7
    return counter_index((address & 3) << 3 | low_bits, sx, sy)


@dataclass(frozen=True)
class Outcome:
    """What became of one popped word. counted_in names the event counter it advanced."""

    counted_in: str
    tof: int | None = None
    bin: int | None = None
    sx: int | None = None
    sy: int | None = None
    index: int | None = None
    bank: int | None = None
    address: int | None = None


class TofhModel:
    """Registers, event FIFO, counters and readout frames of one chip."""

    def __init__(self):
        self.reset()

    # Resets

    def reset(self, clear=True):
        """rst_n asserted and released. With clear=False the counter clear is still running until finish_clear()."""
        self.counters = [0] * COUNTER_COUNT
        self.fifo = deque()
        self.events = dict.fromkeys(EVENT_COUNTERS.values(), 0)
        self.frames = []

        self.control = 0
        self.flags = 0
        self.irq_enable = 0
        self.x_origin = 0
        self.y_origin = 0
        self.shift = 0
        self.selected_index = 0
        self.edges = [0] * 32

        self.trigger_time = 0
        self.trigger_valid = False
        self.trigger_refused = False
        self.pops = 0
        self.snapshot_pops = 0
        self.ready = False

        if clear:
            self.finish_clear()

    def finish_clear(self):
        """The 1,024-cycle counter clear after rst_n has ended."""
        self.ready = True

    def link_reset(self):
        """link_rst_n asserted and released. Words still in the FIFO are discarded, which is one of the outcomes the interface allows."""
        self.fifo.clear()
        self.trigger_valid = False
        self.trigger_refused = False

    # Link receiver and event FIFO

    @property
    def link_ready(self):
        return self.ready

    def receive(self, word):
        """A word on the link. Return STORED, REFUSED or IGNORED."""
        if not 0 <= word < 1 << 32:
            raise ValueError(f"link word {word:#x} is not 32 bits")
        if not self.link_ready:
            return IGNORED

        is_trigger = bool(word >> 31)
        if len(self.fifo) >= FIFO_DEPTH:
            if is_trigger:
                self.trigger_refused = True
            return self._refuse()
        if not is_trigger and self.trigger_refused:
            return self._refuse()

        self.fifo.append(word)
        if is_trigger:
            self.trigger_refused = False
        return STORED

    def _refuse(self):
        self._count("DROP_LINK")
        self.flags |= LINK_DROP
        return REFUSED

    def pop(self):
        """Pop and process the oldest word. Return its Outcome, or None if the FIFO is empty."""
        if not self.fifo:
            return None
        self.pops = (self.pops + 1) % EVENT_MODULUS
        return self._process(self.fifo.popleft())

    def pop_all(self):
        outcomes = []
        while self.fifo:
            outcomes.append(self.pop())
        return outcomes

    def feed(self, word):
        """Receive a word and pop it at once, for a FIFO that never fills. Return the Outcome, or the receiver's result if it was not stored."""
        result = self.receive(word)
        if result != STORED:
            return result
        return self.pop()

    # Processing of a popped word

    def _process(self, word):
        toa = word >> 16 & 0x7FFF
        if word >> 31:
            self.trigger_time = toa
            self.trigger_valid = True
            self._count("TRIGGERS")
            return Outcome("TRIGGERS")

        if not self.trigger_valid:
            self._count("DROP_NO_TRIGGER")
            return Outcome("DROP_NO_TRIGGER")

        if not self.control & ACQUIRE:
            self._count("DISCARD_DISABLED")
            return Outcome("DISCARD_DISABLED")

        tof = (toa - self.trigger_time) % TOF_MODULUS
        if tof < self.edges[0]:
            self._count("DROP_EARLY")
            return Outcome("DROP_EARLY", tof=tof)

        bin_number = find_bin(tof, self.edges)
        superpixel = find_superpixel(word & 0xFF, word >> 8 & 0xFF, self.x_origin, self.y_origin, self.shift)
        if superpixel is None:
            self._count("DROP_REGION")
            return Outcome("DROP_REGION", tof=tof, bin=bin_number)

        sx, sy = superpixel
        index = counter_index(bin_number, sx, sy)
        bank, address = bank_address(index)
        self.counters[index] = min(self.counters[index] + 1, COUNTER_MAX)
        self._count("HITS_ACCEPTED")
        return Outcome("HITS_ACCEPTED", tof, bin_number, sx, sy, index, bank, address)

    def _count(self, name):
        self.events[name] = (self.events[name] + 1) % EVENT_MODULUS

    # Status

    @property
    def idle(self):
        # Every accepted hit reaches its counter within the event that popped it.
        return not self.control & ACQUIRE

    def status(self):
        value = 0
        if self.idle:
            value |= IDLE
        if self.ready:
            value |= READY
        if self.link_ready:
            value |= LINK_READY
        return value

    @property
    def irq(self):
        return bool(self.flags & self.irq_enable)

    # Registers

    def read(self, address):
        """Register value, or None for the registers that only have meaning in time (PROBE, SNAP_CYCLES, SNAP_EMPTY)."""
        if address in EVENT_COUNTERS:
            return self.events[EVENT_COUNTERS[address]]
        if EDGE_BASE <= address < EDGE_BASE + 32:
            return self.edges[address - EDGE_BASE]
        if address in (PROBE, SNAP_CYCLES, SNAP_EMPTY):
            return None
        values = {
            ID: ID_VALUE,
            CONTROL: self.control,
            STATUS: self.status(),
            FLAGS: self.flags,
            IRQ_ENABLE: self.irq_enable,
            REGION: self.shift << 16 | self.y_origin << 8 | self.x_origin,
            COUNTER_INDEX: self.selected_index,
            SNAP_POPS: self.snapshot_pops,
        }
        return values.get(address, 0)

    def write(self, address, value):
        """Register write. Return False if it was refused (write_refused or start_refused set), else True."""
        value &= 0xFFFF_FFFF
        if address == CONTROL:
            self.control = value & ACQUIRE
        elif address == FLAGS:
            self.flags &= ~value
        elif address == IRQ_ENABLE:
            self.irq_enable = value & 0xF
        elif address == COMMAND:
            if value & SNAPSHOT:
                self.snapshot_pops = self.pops
            if value & START_READOUT:
                return self._start_readout() is not None
        elif address == REGION:
            shift = value >> 16 & 7
            if not self.idle or shift > 4:
                return self._refuse_write()
            self.x_origin = value & 0xFF
            self.y_origin = value >> 8 & 0xFF
            self.shift = shift
        elif address == COUNTER_INDEX:
            self.selected_index = value & 0x1FFF
        elif address == COUNTER_LOAD:
            if not (self.idle and self.ready):
                return self._refuse_write()
            self.counters[self.selected_index] = value
        elif EDGE_BASE <= address < EDGE_BASE + 32:
            if not self.idle:
                return self._refuse_write()
            self.edges[address - EDGE_BASE] = value & 0x7FFF
        return True

    def _refuse_write(self):
        self.flags |= WRITE_REFUSED
        return False

    # Convenience writes

    def set_acquire(self, enabled):
        return self.write(CONTROL, ACQUIRE if enabled else 0)

    def set_edges(self, edges):
        """Write all 32 edges. Return True if every write was taken."""
        return all([self.write(EDGE_BASE + k, edge) for k, edge in enumerate(edges)])

    def set_region(self, x_origin, y_origin, shift):
        return self.write(REGION, shift << 16 | y_origin << 8 | x_origin)

    def load_counter(self, index, value):
        self.write(COUNTER_INDEX, index)
        return self.write(COUNTER_LOAD, value)

    # Readout

    def start_readout(self):
        """COMMAND.start_readout. Return the frame of 16,384 words, or None if the start was refused."""
        return self._start_readout()

    def _start_readout(self):
        # The whole frame is read and cleared within this event, so readout_busy is never seen
        # set here and a start during a running readout cannot be modelled.
        if not self.ready:
            self.flags |= START_REFUSED
            return None
        frame = []
        for value in self.counters:
            frame.append(value & 0xFFFF)
            frame.append(value >> 16)
        self.counters = [0] * COUNTER_COUNT
        self.frames.append(frame)
        self.flags |= READOUT_DONE
        return frame

    # Event lists

    def run(self, events):
        """Apply a sequence of event tuples and return one result per event.

        ("receive", word), ("pop",), ("feed", word), ("write", address, value),
        ("read", address), ("rst_n",), ("rst_n", False), ("clear_done",), ("link_rst_n",)
        """
        handlers = {
            "receive": self.receive,
            "pop": self.pop,
            "feed": self.feed,
            "write": self.write,
            "read": self.read,
            "rst_n": self.reset,
            "clear_done": self.finish_clear,
            "link_rst_n": self.link_reset,
        }
        return [handlers[kind](*arguments) for kind, *arguments in events]
