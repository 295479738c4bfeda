from dataclasses import dataclass

import gf

DEVICES = 10
DATA_DEVICES = 8
CODEWORDS = 8
BEAT_BITS = 40
LINE_BITS = 640
DATA_BITS = 512

CLASS_CLEAN = 0
CLASS_CORRECTED = 1
CLASS_UNCORRECTABLE = 2
CLASS_POISON = 3
CLASS_NAMES = {CLASS_CLEAN: "clean", CLASS_CORRECTED: "corrected",
               CLASS_UNCORRECTABLE: "uncorrectable", CLASS_POISON: "poison"}
NO_DEVICE = 15

POSITION_ALPHA = [gf.alpha_power(i) for i in range(DEVICES)]

# poison signature, chosen by signature_search.py (a=250, s=5, b=128)
SIGNATURE_POSITIONS = ((0, 1), (2, 3), (4, 5), (6, 7), (8, 9), (1, 2), (3, 4), (5, 6))
SIGNATURE_VALUES = ((0x6c, 0xc5), (0x01, 0x85), (0x20, 0x6d), (0x74, 0x21),
                    (0x26, 0x54), (0xb4, 0x52), (0x03, 0x92), (0x60, 0xb7))


# line layout

def symbol(line, codeword, device):
    low = (line >> (BEAT_BITS * (2 * codeword) + 4 * device)) & 0xF
    high = (line >> (BEAT_BITS * (2 * codeword + 1) + 4 * device)) & 0xF
    return (high << 4) | low


def line_symbols(line):
    return [[symbol(line, j, d) for d in range(DEVICES)] for j in range(CODEWORDS)]


def line_from_symbols(symbols):
    line = 0
    for j, codeword in enumerate(symbols):
        for d, value in enumerate(codeword):
            line |= (value & 0xF) << (BEAT_BITS * (2 * j) + 4 * d)
            line |= (value >> 4) << (BEAT_BITS * (2 * j + 1) + 4 * d)
    return line


def data_symbols(data):
    return [[(data >> (8 * (8 * j + d))) & 0xFF for d in range(DATA_DEVICES)] for j in range(CODEWORDS)]


def data_from_symbols(symbols):
    data = 0
    for j in range(CODEWORDS):
        for d in range(DATA_DEVICES):
            data |= symbols[j][d] << (8 * (8 * j + d))
    return data


def device_mask(device):
    mask = 0
    for beat in range(2 * CODEWORDS):
        mask |= 0xF << (BEAT_BITS * beat + 4 * device)
    return mask


# code

def syndromes(codeword):
    s0 = 0
    s1 = 0
    for position, value in enumerate(codeword):
        s0 ^= value
        s1 ^= gf.mul(value, POSITION_ALPHA[position])
    return s0, s1


def locate(s0, s1):
    if s0 == 0:
        return None
    ratio = gf.div(s1, s0)
    for position in range(DEVICES):
        if ratio == POSITION_ALPHA[position]:
            return position
    return None


def encode_codeword(data):
    partial0, partial1 = syndromes(list(data) + [0, 0])
    alpha8 = POSITION_ALPHA[8]
    alpha9 = POSITION_ALPHA[9]
    check8 = gf.div(partial1 ^ gf.mul(alpha9, partial0), alpha8 ^ alpha9)
    check9 = partial0 ^ check8
    return list(data) + [check8, check9]


def signature_symbols():
    symbols = [[0] * DEVICES for _ in range(CODEWORDS)]
    for j, (positions, values) in enumerate(zip(SIGNATURE_POSITIONS, SIGNATURE_VALUES)):
        for position, value in zip(positions, values):
            symbols[j][position] = value
    return symbols


POISON_MASK = line_from_symbols(signature_symbols())
SIGNATURE_SYNDROMES = [syndromes(codeword) for codeword in signature_symbols()]


def encode(data, poison=False):
    line = line_from_symbols([encode_codeword(codeword) for codeword in data_symbols(data)])
    if poison:
        line ^= POISON_MASK
    return line


@dataclass(frozen=True)
class Decoded:
    line_class: int
    device: int
    error_codewords: int
    data: int

    @property
    def poison(self):
        return self.line_class in (CLASS_POISON, CLASS_UNCORRECTABLE)


def decode(line, signature=None):
    if signature is None:
        signature = SIGNATURE_SYNDROMES
    symbols = line_symbols(line)
    received = [syndromes(codeword) for codeword in symbols]
    error_codewords = sum(1 for s0, s1 in received if s0 or s1)
    data_as_read = data_from_symbols(symbols)

    # clean
    if error_codewords == 0:
        return Decoded(CLASS_CLEAN, 0, 0, data_as_read)

    # poison: every codeword less the signature is clean or one error, all on one device
    poison_devices = set()
    poison_fits = True
    for (s0, s1), (t0, t1) in zip(received, signature):
        p0 = s0 ^ t0
        p1 = s1 ^ t1
        if p0 == 0 and p1 == 0:
            continue
        position = locate(p0, p1)
        if position is None:
            poison_fits = False
            break
        poison_devices.add(position)
    if poison_fits and len(poison_devices) <= 1:
        device = poison_devices.pop() if poison_devices else NO_DEVICE
        return Decoded(CLASS_POISON, device, error_codewords, data_as_read)

    # corrected: every codeword with an error locates the same device
    located = set()
    correctable = True
    for s0, s1 in received:
        if s0 == 0 and s1 == 0:
            continue
        position = locate(s0, s1)
        if position is None:
            correctable = False
            break
        located.add(position)
    if correctable and len(located) == 1:
        device = located.pop()
        if device < DATA_DEVICES:
            for j, (s0, _) in enumerate(received):
                symbols[j][device] ^= s0
        return Decoded(CLASS_CORRECTED, device, error_codewords, data_from_symbols(symbols))

    return Decoded(CLASS_UNCORRECTABLE, NO_DEVICE, error_codewords, data_as_read)


# device faults

FAULT_KINDS = ("stuck0", "stuck1", "inverted", "random")


def fail_device(line, device, kind, random_bits=0, pins=(0, 1, 2, 3)):
    """Line as read when the given DQ pins of one device fail."""
    mask = 0
    for beat in range(2 * CODEWORDS):
        for pin in pins:
            mask |= 1 << (BEAT_BITS * beat + 4 * device + pin)
    if kind == "stuck0":
        return line & ~mask
    if kind == "stuck1":
        return line | mask
    if kind == "inverted":
        return line ^ mask
    if kind == "random":
        return (line & ~mask) | (random_bits & mask)
    raise ValueError(f"unknown fault {kind}")


def poison_lookalike_errors(device, signature=None):
    """Error patterns on one device that make a clean line read as poison.

    For each other device g there is exactly one: the error in codeword j must be
    (T1[j] ^ alpha^g T0[j]) / (alpha^device ^ alpha^g).
    """
    if signature is None:
        signature = SIGNATURE_SYNDROMES
    patterns = {}
    for located in range(DEVICES):
        if located == device:
            continue
        scale = POSITION_ALPHA[device] ^ POSITION_ALPHA[located]
        patterns[located] = [gf.div(t1 ^ gf.mul(POSITION_ALPHA[located], t0), scale) for t0, t1 in signature]
    return patterns


# response order and credits

READ_CREDITS = 64


@dataclass(frozen=True)
class Response:
    tag: int
    data: int
    poison: bool


class ReadReturnPath:
    """Host responses leave in return order; credits come back as lines retire.

    The controller holds every credit after a core reset and a return uses one
    (the controller spent it when it issued the read).  A host line gives its credit back when the host accepts its
    response, a scrub line when it leaves decode.
    """

    def __init__(self, credits=READ_CREDITS):
        self.credits = credits
        self.reset()

    def reset(self):
        self.controller_credits = self.credits
        self.pending = []

    def read_return(self, tag, line, scrub=False):
        if self.controller_credits == 0:
            raise RuntimeError("read return without a credit")
        self.controller_credits -= 1
        decoded = decode(line)
        if scrub:
            self.controller_credits += 1
        else:
            if len(self.pending) == self.credits:
                raise RuntimeError("response buffer overflow")
            self.pending.append(Response(tag, decoded.data, decoded.poison))
        return decoded

    def host_accept(self):
        response = self.pending.pop(0)
        self.controller_credits += 1
        return response


# patrol scrub write-back

def scrub_writeback(decoded):
    """Data and poison bit written back for a scrub line, or None when it is left as it is."""
    if decoded.line_class == CLASS_CORRECTED:
        return decoded.data, False
    if decoded.line_class == CLASS_UNCORRECTABLE:
        return decoded.data, True
    return None


def scrub_cancelled(issue_cycle, load_cycle, host_accept_cycles, in_write_path_at_issue):
    """Cancel rule for a scrub read-modify-write of one line.

    The scrubber owns the line from the cycle its read is issued until its
    write-back is loaded into W1.  The arbiter grants one cycle before the load
    and holds m2s_wr_ready low in the load cycle, so host writes to the line
    accepted from the issue cycle up to and including the grant cycle cancel the
    write-back, as does one still in W1, W2 or the egress FIFO at issue.
    """
    grant_cycle = load_cycle - 1
    if in_write_path_at_issue:
        return True
    return any(issue_cycle <= cycle <= grant_cycle for cycle in host_accept_cycles)


# error log and counters

LOG_ENTRIES = 32
LOG_CORRECTED_LIMIT = 16
SUBCHANNELS = 2
RANK_LSB = 30
COUNTER_MAX = 0xFFFF
TOTAL_MAX = 0xFFFFFFFF


def log_entry(addr, line_class, scrub, device, error_codewords, dropped_before):
    return ((addr << 12) | (line_class << 10) | (int(scrub) << 9) | (device << 5)
            | (error_codewords << 1) | int(dropped_before))


class ErrorLog:
    def __init__(self, ranks=8):
        self.ranks = ranks
        self.reset()

    def reset(self):
        self.scrub_log_mask = False
        self.entries = []
        self.counters = {}
        self.dropped = 0
        self.dropped_since_entry = False
        self.totals = {CLASS_CORRECTED: 0, CLASS_UNCORRECTABLE: 0, CLASS_POISON: 0}

    def counter_key(self, addr, device):
        rank = (addr >> RANK_LSB) & 0xF
        if rank >= self.ranks:
            return None
        return addr & 1, rank, device

    def counter(self, subchannel, rank, device):
        return self.counters.get((subchannel, rank, device), 0)

    def step(self, line=None, pop=False, clear_dropped=False, counter_clear=None, total_clear=()):
        """One cycle: at most one decoded line (addr, decoded, scrub) and the register commands.

        A clear and an increment of the same count in one cycle leave it at 1, a
        line finds its device counter after a clear of the same cycle, and the store
        decision uses the entry count before a pop of the same cycle. With
        scrub_log_mask set (CONTROL[1], release 1.1) a corrected scrub line is
        counted but neither stored nor dropped.
        """
        line_class = None if line is None else line[1].line_class
        store = False
        drop = False
        increment = None

        # log rule
        if line_class == CLASS_CORRECTED:
            addr, decoded, scrub = line
            increment = self.counter_key(addr, decoded.device)
            cleared = counter_clear is not None and counter_clear == increment
            unlogged = scrub and self.scrub_log_mask
            if (cleared or self.counters.get(increment, 0) == 0) and not unlogged:
                store = len(self.entries) < LOG_CORRECTED_LIMIT
                drop = not store
        elif line_class == CLASS_UNCORRECTABLE:
            store = len(self.entries) < LOG_ENTRIES
            drop = not store

        # line totals
        for kind in self.totals:
            count = 0 if kind in total_clear else self.totals[kind]
            self.totals[kind] = min(count + int(kind == line_class), TOTAL_MAX)

        # device counters
        if counter_clear is not None:
            self.counters[counter_clear] = 0
        if increment is not None:
            self.counters[increment] = min(self.counters.get(increment, 0) + 1, COUNTER_MAX)

        # entries and dropped lines
        if clear_dropped:
            self.dropped = 0
            self.dropped_since_entry = False
        if pop and self.entries:
            self.entries.pop(0)
        if store:
            addr, decoded, scrub = line
            self.entries.append(log_entry(addr, decoded.line_class, scrub, decoded.device,
                                          decoded.error_codewords, self.dropped_since_entry))
            self.dropped_since_entry = False
        if drop:
            self.dropped = min(self.dropped + 1, COUNTER_MAX)
            self.dropped_since_entry = True
