from collections import Counter
from dataclasses import dataclass, field

PORTS = 8
BANKS = 4
RECORDS_PER_BANK = 128
LINES = 128
EPOCHS = 16
MASK32 = 0xFFFF_FFFF

TYPE_PARTIAL = 1
TYPE_CONFIG_WRITE = 2
TYPE_CONFIG_READ = 3

KIND_SUMMARY = 1
KIND_READ_RESPONSE = 2

IDLE, OPEN, DONE = "idle", "open", "done"

CTRL = 0x00
SCRATCH = 0x04
STATUS = 0x08
DROPPED = 0x0C
DROP_PORTS = 0x50
BANK_COUNTERS = ("repeats", "stale", "freed", "protocol")


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def popcount(value):
    return bin(value).count("1")


def epoch_is_newer(partial, current):
    return 1 <= (partial - current) % EPOCHS <= 7


def bank_counter_address(bank, name):
    return 0x10 + 0x10 * bank + 4 * BANK_COUNTERS.index(name)


@dataclass
class Partial:
    port: int
    epoch: int
    snoop_id: int
    requester: int
    expect: int
    state: int
    line: tuple | None = None

    @property
    def bank(self):
        return self.snoop_id & 0x3

    @property
    def index(self):
        return self.snoop_id >> 2


@dataclass
class Record:
    status: str = IDLE
    epoch: int = 0
    requester: int = 0
    expect: int = 0
    received: int = 0
    state: int = 0
    line: tuple | None = None


@dataclass
class EgressRecord:
    """One header word and any line words, which never interleave with another record."""

    words: tuple
    bank: int | None = None
    optional: bool = False

    @property
    def kind(self):
        return field_of(self.words[0], 3, 0)

    @property
    def snoop_id(self):
        return field_of(self.words[0], 16, 8)

    @property
    def epoch(self):
        return field_of(self.words[0], 7, 4)


def summary_words(snoop_id, record, line):
    header = KIND_SUMMARY
    header |= record.epoch << 4
    header |= snoop_id << 8
    header |= record.requester << 24
    header |= record.received << 40
    header |= record.state << 48
    header |= (1 if line is not None else 0) << 51
    header |= popcount(record.received) << 52
    if line is None:
        return (header,)
    low = line[0] | (line[1] << 128)
    high = line[2] | (line[3] << 128)
    return (header, low, high)


def read_response_word(address, tag, value):
    return KIND_READ_RESPONSE | (address << 8) | (tag << 16) | (value << 32)


def partial_header(epoch, snoop_id, requester, expect, state, line=False):
    """Builds a partial response header flit, for tests and testbench stimulus."""
    flit = TYPE_PARTIAL
    flit |= (epoch & 0xF) << 4
    flit |= (snoop_id & 0x1FF) << 8
    flit |= (requester & 0xFFFF) << 24
    flit |= (expect & 0xFF) << 40
    flit |= (state & 0x7) << 48
    flit |= (1 if line else 0) << 51
    return flit


def config_write(address, data):
    return TYPE_CONFIG_WRITE | ((address & 0xFF) << 8) | ((data & MASK32) << 32)


def config_read(address, tag):
    return TYPE_CONFIG_READ | ((address & 0xFF) << 8) | ((tag & 0xFFFF) << 16)


@dataclass
class PortState:
    header: int | None = None
    beats: list = field(default_factory=list)
    waiting: list = field(default_factory=list)


class BistreSC:
    def __init__(self):
        self.rate = 0
        self.egress = []
        self.early_drops = 0
        self.core_reset()

    # resets
    def core_reset(self):
        self.ports = [PortState() for _ in range(PORTS)]
        self.records = [[Record() for _ in range(RECORDS_PER_BANK)] for _ in range(BANKS)]
        self.ctrl = 0x1
        self.scratch = 0
        self.rate = 0
        self.dropped = 0
        self.drop_ports = 0
        self.counters = [{name: 0 for name in BANK_COUNTERS} for _ in range(BANKS)]
        self.lines_held = 0
        for record in self.egress:
            record.optional = True

    def egress_reset(self):
        """Every record not yet taken by the home may be lost."""
        for record in self.egress:
            record.optional = True

    def set_rate(self, rate):
        self.rate = rate & 1

    def write(self, address, value):
        """Register write from outside the die ports, for a testbench's own set-up."""
        self.write_register(address, value)
        self._drain()

    # ingress
    def accept(self, port, flit):
        state = self.ports[port]
        if state.header is not None:
            state.beats.append(flit)
            if len(state.beats) == 4:
                header, beats = state.header, tuple(state.beats)
                state.header, state.beats = None, []
                self._enqueue(port, self._decode_partial(port, header, beats))
            return

        kind = field_of(flit, 3, 0)
        if kind == TYPE_PARTIAL and field_of(flit, 50, 48) <= 4:
            if field_of(flit, 51, 51):
                state.header = flit
                self.lines_held += 1
                if self.lines_held > LINES:
                    raise RuntimeError("line pointer taken while the free list is empty")
                return
            self._enqueue(port, self._decode_partial(port, flit, None))
        elif kind in (TYPE_CONFIG_WRITE, TYPE_CONFIG_READ) and port == 0:
            self._enqueue(port, ("config", flit))
        else:
            self.dropped = (self.dropped + 1) & MASK32
            if not self.early_drops >> port & 1:
                self.drop_ports |= 1 << port

    def drops(self, port, flit):
        """Tells whether the port drops this flit, given the flits that it has accepted."""
        if self.ports[port].header is not None:
            return False
        kind = field_of(flit, 3, 0)
        if kind == TYPE_PARTIAL and field_of(flit, 50, 48) <= 4:
            return False
        return not (kind in (TYPE_CONFIG_WRITE, TYPE_CONFIG_READ) and port == 0)

    def run(self, transfers):
        for port, flit in transfers:
            self.accept(port, flit)

    def cycle(self, flits):
        """Takes the flits accepted in one cycle, as a map from port to flit.

        The drops of a cycle set their DROP_PORTS bits ahead of the register
        access that port 0 makes in the same cycle, which therefore reads them
        and clears them. DROPPED counts them after that access. A drop in the
        next cycle meets a clearing write in the register block and keeps its
        bit.
        """
        self.early_drops = 0
        for port, flit in flits.items():
            if self.drops(port, flit):
                self.early_drops |= 1 << port
        self.drop_ports |= self.early_drops
        for port in sorted(flits):
            self.accept(port, flits[port])
        self.early_drops = 0

    def _decode_partial(self, port, header, beats):
        return (
            "partial",
            Partial(
                port=port,
                epoch=field_of(header, 7, 4),
                snoop_id=field_of(header, 16, 8),
                requester=field_of(header, 39, 24),
                expect=field_of(header, 47, 40),
                state=field_of(header, 50, 48),
                line=beats,
            ),
        )

    def _enqueue(self, port, item):
        self.ports[port].waiting.append(item)
        self._drain()

    # While enable is low, partials wait at their port heads, and so does
    # anything behind them on the same port.
    def _drain(self):
        progress = True
        while progress:
            progress = False
            for port in range(PORTS):
                waiting = self.ports[port].waiting
                while waiting:
                    kind, payload = waiting[0]
                    if kind == "partial" and not self.ctrl & 1:
                        break
                    waiting.pop(0)
                    progress = True
                    if kind == "partial":
                        self._judge(payload)
                    else:
                        self._config(payload)

    # merge rules
    def _judge(self, partial):
        bank = partial.bank
        record = self.records[bank][partial.index]
        counters = self.counters[bank]
        die_bit = 1 << partial.port

        if record.status == IDLE or epoch_is_newer(partial.epoch, record.epoch):
            if not partial.expect & die_bit:
                self._drop(partial, "protocol")
                return
            if record.status == OPEN and record.line is not None:
                self._free(bank)
            record.status = OPEN
            record.epoch = partial.epoch
            record.requester = partial.requester
            record.expect = partial.expect
            record.received = 0
            record.state = 0
            record.line = None
        elif partial.epoch == record.epoch:
            if not record.expect & die_bit:
                self._drop(partial, "protocol")
                return
            if record.received & die_bit:
                self._drop(partial, "repeats")
                return
        else:
            self._drop(partial, "stale")
            return

        # one protocol count for each partial, however many faults it has
        protocol_error = partial.expect != record.expect
        record.received |= die_bit
        record.state = max(record.state, partial.state)
        if partial.line is not None:
            if record.line is not None:
                protocol_error = True
                self._free(bank)
            else:
                record.line = partial.line
        if protocol_error:
            self._count(bank, "protocol")

        if record.received == record.expect:
            record.status = DONE
            line = record.line
            record.line = None
            self.egress.append(EgressRecord(summary_words(partial.snoop_id, record, line), bank=bank))
            if line is not None:
                self.lines_held -= 1

    def _drop(self, partial, reason):
        self._count(partial.bank, reason)
        if partial.line is not None:
            self._free(partial.bank)

    def _free(self, bank):
        self.lines_held -= 1
        self._count(bank, "freed")

    def _count(self, bank, name):
        self.counters[bank][name] = (self.counters[bank][name] + 1) & MASK32

    # registers
    def _config(self, flit):
        address = field_of(flit, 15, 8)
        if field_of(flit, 3, 0) == TYPE_CONFIG_WRITE:
            self.write_register(address, field_of(flit, 63, 32))
        else:
            tag = field_of(flit, 31, 16)
            value = self.read_register(address)
            self.egress.append(EgressRecord((read_response_word(address, tag, value),)))

    def write_register(self, address, value):
        address &= 0xFC
        if address == CTRL:
            self.ctrl = value & 1
        elif address == SCRATCH:
            self.scratch = value & MASK32
        elif address == DROP_PORTS:
            self.drop_ports &= ~value & ((1 << PORTS) - 1)

    def read_register(self, address):
        address &= 0xFC
        if address == CTRL:
            return self.ctrl
        if address == SCRATCH:
            return self.scratch
        if address == STATUS:
            return self.rate
        if address == DROPPED:
            return self.dropped
        if address == DROP_PORTS:
            return self.drop_ports
        if 0x10 <= address < 0x10 + 0x10 * BANKS:
            bank, offset = divmod(address - 0x10, 0x10)
            return self.counters[bank][BANK_COUNTERS[offset // 4]]
        return 0


# egress comparison
def parse_egress(words):
    """Splits a word stream into records, using the kind and line flag of each header."""
    records = []
    position = 0
    while position < len(words):
        header = words[position]
        kind = field_of(header, 3, 0)
        if kind == KIND_SUMMARY:
            length = 3 if field_of(header, 51, 51) else 1
        elif kind == KIND_READ_RESPONSE:
            length = 1
        else:
            raise ValueError(f"word {position} has unknown kind {kind}")
        if position + length > len(words):
            raise ValueError(f"record at word {position} is cut short")
        record_words = tuple(words[position : position + length])
        bank = field_of(header, 9, 8) if kind == KIND_SUMMARY else None
        records.append(EgressRecord(record_words, bank=bank))
        position += length
    return records


def check_egress(expected, observed_words):
    """Compares an observed word stream against the model's records.

    The order of partials from different ports is free, so records are
    compared as multisets per bank, and only the summaries of one snoop ID
    must keep the model's order. A record marked optional (held by the block
    at an egress or core reset) may be missing, but never repeated.
    """
    observed = parse_egress(observed_words)

    def key(record):
        return (record.bank, record.snoop_id) if record.kind == KIND_SUMMARY else ("read",)

    for group in {key(record) for record in list(expected) + observed}:
        wanted = [record for record in expected if key(record) == group]
        seen = [record.words for record in observed if key(record) == group]
        required = Counter(record.words for record in wanted if not record.optional)
        allowed = Counter(record.words for record in wanted)
        got = Counter(seen)
        if got - allowed:
            raise AssertionError(f"{group}: unexpected or repeated records {sorted(got - allowed)}")
        if required - got:
            raise AssertionError(f"{group}: missing records {sorted(required - got)}")
        if group[0] == "read":
            continue
        order = [record.words for record in wanted if record.words in got]
        if seen != order:
            raise AssertionError(f"snoop {group[1]:#x}: summaries out of order")
