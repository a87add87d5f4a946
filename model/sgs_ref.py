#!/usr/bin/env python3
"""Reference model of Murdochite-SGS as seen at its ports.

Given the configuration in force at intake, a command and its scatter-gather
list in memory (with injected read errors), the model gives the subrequests
that the command issues, as a multiset per channel, and the retire word that
ends it. Only two orders are fixed at the ports: the pieces of one element
leave each channel in address order, and each requester's retire words leave
in command order. Every other order between lanes, channels and requesters is
free, so the expectations carry no order beyond these two.

Completion markers are a test convention, not part of the block: the channel
sinks of the testbench act on address bits 43:40 of a piece (bits 40:37 of the
channel-local address), and the model applies the same convention to the
status of the command.
"""

import argparse
import sys

ADDRESS_LIMIT = 1 << 44
MASK64 = (1 << 64) - 1

# element types
TYPE_DATA = 0
TYPE_LINK = 1
TYPE_LAST = 2
TYPE_RESERVED = 3

# status bits of the retire word
CPL_ERR = 1 << 0
OVER = 1 << 1
LIST_ERR = 1 << 2
ADDR_ERR = 1 << 3
LEN_ERR = 1 << 4

EMPTY_RUN_LIMIT = 16

# register map
REG_ID = 0x00
REG_GRANULE = 0x04
REG_FOLD = 0x08
REG_CFG_STATUS = 0x0C
REG_STRAY_RBEATS = 0x10
REG_STRAY_CPL = 0x14
REG_CMD_ACCEPTED = 0x18
REG_CMD_RETIRED = 0x1C
ID_VALUE = 0x53475301
GRANULE_RESET = 0
FOLD_RESET = 0x7FF

# completion markers, address bits 43:40 of a piece
MARK_NORMAL = 0x0
MARK_ERROR = 0x1
MARK_DUPLICATE = 0x2
MARK_OVERLONG = 0x3
MARK_HOLD = 0x4
MARK_HOLD_ERROR = 0x5
MARK_HOLD_DUPLICATE = 0x6
MARK_HOLD_OVERLONG = 0x7
OVERLONG_EXTRA = 256
MARKS_ERROR = (MARK_ERROR, MARK_HOLD_ERROR)
MARKS_DUPLICATE = (MARK_DUPLICATE, MARK_HOLD_DUPLICATE)
MARKS_OVERLONG = (MARK_OVERLONG, MARK_HOLD_OVERLONG)


def stored_granule(value):
    value &= 7
    return 4 if value > 4 else value


def stored_fold(value):
    return value & 0x7FF


def encode_command(list_address, total_length, tag, requester, write):
    word = list_address & MASK64
    word |= (total_length & 0xFFFFFFFF) << 64
    word |= (tag & 0xFFFF) << 96
    word |= (requester & 0xF) << 112
    word |= (1 if write else 0) << 116
    return word


def decode_command(word):
    return {
        "list_address": word & MASK64,
        "total_length": (word >> 64) & 0xFFFFFFFF,
        "tag": (word >> 96) & 0xFFFF,
        "requester": (word >> 112) & 0xF,
        "write": (word >> 116) & 1,
    }


def encode_element(address, length, kind):
    return (address & MASK64) | ((length & 0xFFFFFFFF) << 64) | ((kind & 3) << 96)


def decode_element(word):
    return (word & MASK64, (word >> 64) & 0xFFFFFFFF, (word >> 96) & 3)


def channel_of(address, granule_bits, fold):
    channel = (address >> granule_bits) & 7
    for k in range(1, 12):
        if (fold >> (k - 1)) & 1:
            low = granule_bits + 3 * k
            if low < 44:
                channel ^= ((address & (ADDRESS_LIMIT - 1)) >> low) & 7
    return channel


def local_address(address, granule_bits):
    address &= ADDRESS_LIMIT - 1
    high = address >> (granule_bits + 3)
    low = address & ((1 << granule_bits) - 1)
    return (high << granule_bits) | low


def encode_subrequest(local, length, slot, write, element_last, command_last):
    word = local & ((1 << 41) - 1)
    word |= ((length - 1) & 0xFFF) << 41
    word |= (slot & 0xFF) << 53
    word |= (write & 1) << 61
    word |= (1 if element_last else 0) << 62
    word |= (1 if command_last else 0) << 63
    return word


def decode_subrequest(word):
    return {
        "local": word & ((1 << 41) - 1),
        "length": ((word >> 41) & 0xFFF) + 1,
        "slot": (word >> 53) & 0xFF,
        "write": (word >> 61) & 1,
        "element_last": (word >> 62) & 1,
        "command_last": (word >> 63) & 1,
    }


def encode_retire(requester, tag, status, length):
    return (length & 0xFFFFFFFF) | ((status & 0xFF) << 32) | ((tag & 0xFFFF) << 40) | ((requester & 0xF) << 56)


def subrequest_hash(channel, word):
    """Mixing function of one slot-free subrequest; the bench sums it per command."""
    value = (word & ~(0xFF << 53) & MASK64) | ((channel & 7) << 53)
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


class Memory:
    """List memory: 16-byte elements by address, and 32-byte beats that answer with an error.

    Beats outside the window answer DECERR, the ones listed in error_beats SLVERR.
    """

    def __init__(self, window=1 << 64):
        self.elements = {}
        self.error_beats = set()
        self.window = window

    def write_element(self, address, word):
        assert address % 16 == 0
        self.elements[address] = word

    def read_element(self, address):
        return self.elements.get(address, 0)

    def beat_fails(self, address):
        return address >= self.window or (address & ~31) in self.error_beats


class Piece:
    def __init__(self, channel, word, element_index, address):
        self.channel = channel
        self.word = word
        self.element_index = element_index
        self.address = address


class Result:
    def __init__(self, command):
        self.command = command
        self.pieces = []
        self.status = 0
        self.elements = []

    @property
    def retire_word(self):
        c = self.command
        return encode_retire(c["requester"], c["tag"], self.status, c["total_length"])

    def per_channel(self):
        table = {c: [] for c in range(8)}
        for piece in self.pieces:
            table[piece.channel].append(piece.word)
        return table

    def fingerprint(self):
        total = 0
        count = 0
        length = 0
        for piece in self.pieces:
            total = (total + subrequest_hash(piece.channel, piece.word)) & MASK64
            count += 1
            length += decode_subrequest(piece.word)["length"]
        return count, length, total


def cut_element(address, length, granule_bits, fold, write, ends_command, element_index):
    pieces = []
    size = 1 << granule_bits
    remaining = length
    while remaining > 0:
        boundary = (address | (size - 1)) + 1
        piece = min(boundary - address, remaining)
        remaining -= piece
        word = encode_subrequest(local_address(address, granule_bits), piece, 0, write,
                                 remaining == 0, ends_command and remaining == 0)
        pieces.append(Piece(channel_of(address, granule_bits, fold), word, element_index, address))
        address += piece
    return pieces


def split_command(command_word, memory, granule, fold, step_limit=100000):
    """Walk the list of one command as the block must, and cut its data elements."""
    command = decode_command(command_word)
    result = Result(command)
    granule_bits = 8 + stored_granule(granule)
    fold = stored_fold(fold)
    remaining = command["total_length"]
    write = command["write"]
    if remaining == 0:
        result.status |= LEN_ERR
        return result

    pointer = command["list_address"] & ~0xF & MASK64
    empty_run = 0
    issued = []
    for _ in range(step_limit):
        if memory.beat_fails(pointer):
            result.status |= LIST_ERR
            break
        address, length, kind = decode_element(memory.read_element(pointer))
        if kind == TYPE_RESERVED:
            result.status |= LIST_ERR
            break
        if kind == TYPE_LAST and length == 0:
            result.status |= LEN_ERR
            break

        # loop guard: links and zero-length data elements carry no bytes
        if kind == TYPE_LINK or length == 0:
            empty_run += 1
            if empty_run >= EMPTY_RUN_LIMIT:
                result.status |= LIST_ERR
                break
            if kind == TYPE_LINK:
                pointer = address & ~0xF & MASK64
            else:
                pointer = (pointer + 16) & MASK64
            continue
        empty_run = 0
        if address + length - 1 >= ADDRESS_LIMIT:
            result.status |= ADDR_ERR
            break
        take = min(length, remaining)
        remaining -= take
        ends = remaining == 0 or kind == TYPE_LAST
        issued.append((address, take, ends))
        if length > take:
            result.status |= LEN_ERR
        elif remaining == 0 and kind != TYPE_LAST:
            result.status |= LEN_ERR
        elif kind == TYPE_LAST and remaining > 0:
            result.status |= LEN_ERR
        if ends:
            break
        pointer = (pointer + 16) & MASK64
    else:
        raise RuntimeError("list of tag %#x does not end within %d elements" % (command["tag"], step_limit))

    for index, (address, take, ends) in enumerate(issued):
        result.elements.append((address, take))
        result.pieces.extend(cut_element(address, take, granule_bits, fold, write, ends, index))

    result.status |= completion_status(result.pieces)
    return result


def marker_of(piece):
    return (piece.address >> 40) & 0xF


def completion_status(pieces):
    """Status that the sinks' markers add; valid under the generator's placement rules."""
    status = 0
    for piece in pieces:
        mark = marker_of(piece)
        if mark in MARKS_ERROR:
            status |= CPL_ERR
        elif mark in MARKS_DUPLICATE + MARKS_OVERLONG:
            status |= OVER
    return status


class Configuration:
    def __init__(self):
        self.granule = GRANULE_RESET
        self.fold = FOLD_RESET

    def write(self, offset, value):
        if offset == REG_GRANULE:
            self.granule = stored_granule(value)
        elif offset == REG_FOLD:
            self.fold = stored_fold(value)

    def reset(self):
        self.granule = GRANULE_RESET
        self.fold = FOLD_RESET


def check_placement(result):
    """Markers that change byte counts need a piece alone on its channel in its command."""
    channels = {}
    for piece in result.pieces:
        channels.setdefault(piece.channel, []).append(piece)
    for piece in result.pieces:
        if marker_of(piece) in MARKS_DUPLICATE + MARKS_OVERLONG and len(channels[piece.channel]) != 1:
            return False
        if marker_of(piece) in MARKS_OVERLONG and decode_subrequest(piece.word)["length"] + OVERLONG_EXTRA > 4096:
            return False
    return True


def self_test():
    failures = []
    checks = []

    def expect(name, got, want):
        checks.append(name)
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # channel fold and local address
    expect("channel plain", channel_of(0x0500, 8, 0), 5)
    expect("channel fold", channel_of(0x0500 | (3 << 11), 8, 1), 5 ^ 3)
    expect("channel fold high", channel_of(1 << 43, 8, 0x7FF), channel_of(1 << 43, 8, 0x7FF))
    expect("local 256", local_address(0x12345, 8), ((0x12345 >> 11) << 8) | 0x45)
    expect("local 4K", local_address(0xABCDE123, 12), ((0xABCDE123 >> 15) << 12) | 0x123)
    expect("granule store", [stored_granule(v) for v in range(8)], [0, 1, 2, 3, 4, 4, 4, 4])

    # the example of the interface specification, section Cutting and channel fold
    example = cut_element(0x12_3456_7F80, 768, 8, 0x7FF, 0, False, 0)
    expect("example channels", [p.channel for p in example], [3, 0, 1, 2])
    expect("example words", [p.word | (5 << 53) for p in example],
           [0x00A0_FE02_468A_CF80, 0x00A1_FE02_468A_D000, 0x00A1_FE02_468A_D000, 0x40A0_FE02_468A_D000])
    expect("example fold 0", [p.channel for p in cut_element(0x12_3456_7F80, 768, 8, 0, 0, False, 0)], [7, 0, 1, 2])
    expect("example 1 KB", [(p.channel, decode_subrequest(p.word)["length"])
                            for p in cut_element(0x12_3456_7F80, 768, 10, 0x7FF, 0, False, 0)], [(0, 128), (0, 640)])

    # one element, unaligned, cut at 256 B
    memory = Memory()
    memory.write_element(0x1000, encode_element(0x2080, 600, TYPE_LAST))
    result = split_command(encode_command(0x1000, 600, 7, 3, 1), memory, 0, 0)
    lengths = [decode_subrequest(p.word)["length"] for p in result.pieces]
    expect("cut lengths", lengths, [128, 256, 216])
    expect("cut channels", [p.channel for p in result.pieces], [0, 1, 2])
    expect("cut status", result.status, 0)
    expect("cut flags", [(decode_subrequest(p.word)["element_last"], decode_subrequest(p.word)["command_last"])
                         for p in result.pieces], [(0, 0), (0, 0), (1, 1)])
    expect("retire word", result.retire_word, encode_retire(3, 7, 0, 600))
    expect("write flag", decode_subrequest(result.pieces[0].word)["write"], 1)

    # 4 KB granule keeps a piece inside its 4 KB page
    result = split_command(encode_command(0x1000, 600, 7, 3, 0), memory, 4, 0)
    expect("4K piece", [decode_subrequest(p.word)["length"] for p in result.pieces], [600])

    # list shorter than the total
    result = split_command(encode_command(0x1000, 700, 1, 0, 0), memory, 0, 0)
    expect("short list", result.status, LEN_ERR)
    expect("short bytes", sum(decode_subrequest(p.word)["length"] for p in result.pieces), 600)

    # list longer than the total: truncated element ends the command
    result = split_command(encode_command(0x1000, 300, 1, 0, 0), memory, 0, 0)
    expect("long list", result.status, LEN_ERR)
    expect("long bytes", [decode_subrequest(p.word)["length"] for p in result.pieces], [128, 172])
    expect("long end flag", decode_subrequest(result.pieces[-1].word)["command_last"], 1)

    # data element that exactly fills the total but is not a last element
    memory.write_element(0x1100, encode_element(0x4000, 256, TYPE_DATA))
    memory.write_element(0x1110, encode_element(0x5000, 256, TYPE_LAST))
    result = split_command(encode_command(0x1100, 256, 1, 0, 0), memory, 0, 0)
    expect("exact not last", result.status, LEN_ERR)
    result = split_command(encode_command(0x1100, 512, 1, 0, 0), memory, 0, 0)
    expect("exact last", result.status, 0)
    expect("two elements", len(result.pieces), 2)

    # link, then zero-length data element, then last
    memory.write_element(0x1200, encode_element(0x4000, 100, TYPE_DATA))
    memory.write_element(0x1210, encode_element(0x1300, 0, TYPE_LINK))
    memory.write_element(0x1300, encode_element(0x0, 0, TYPE_DATA))
    memory.write_element(0x1310, encode_element(0x6000, 50, TYPE_LAST))
    result = split_command(encode_command(0x1200, 150, 2, 0, 0), memory, 0, 0)
    expect("link status", result.status, 0)
    expect("link bytes", [decode_subrequest(p.word)["length"] for p in result.pieces], [100, 50])

    # zero-length last element ends the command and carries no piece
    memory.write_element(0x1400, encode_element(0x4000, 100, TYPE_DATA))
    memory.write_element(0x1410, encode_element(0x0, 0, TYPE_LAST))
    result = split_command(encode_command(0x1400, 100, 2, 0, 0), memory, 0, 0)
    expect("filled before last", result.status, LEN_ERR)
    expect("filled before last flag", decode_subrequest(result.pieces[-1].word)["command_last"], 1)
    result = split_command(encode_command(0x1400, 200, 2, 0, 0), memory, 0, 0)
    expect("zero last short", result.status, LEN_ERR)
    expect("zero last flag", decode_subrequest(result.pieces[-1].word)["command_last"], 0)

    # loop guard: a link to itself
    memory.write_element(0x1500, encode_element(0x1500, 0, TYPE_LINK))
    result = split_command(encode_command(0x1500, 100, 2, 0, 0), memory, 0, 0)
    expect("self loop", result.status, LIST_ERR)
    expect("self loop pieces", len(result.pieces), 0)

    # fifteen links in a row are followed, sixteen are not
    for count, want in ((15, 0), (16, LIST_ERR)):
        base = 0x8000 + count * 0x400
        for k in range(count):
            memory.write_element(base + 16 * k, encode_element(base + 16 * (k + 1), 0, TYPE_LINK))
        memory.write_element(base + 16 * count, encode_element(0x7000, 64, TYPE_LAST))
        result = split_command(encode_command(base, 64, 2, 0, 0), memory, 0, 0)
        expect("links %d" % count, result.status, want)

    # zero-length data elements count towards the guard like links
    memory.write_element(0x1B00, encode_element(0x0, 0, TYPE_DATA))
    memory.write_element(0x1B10, encode_element(0x1B00, 0, TYPE_LINK))
    result = split_command(encode_command(0x1B00, 100, 2, 0, 0), memory, 0, 0)
    expect("empty loop", (result.status, len(result.pieces)), (LIST_ERR, 0))
    memory.write_element(0x1C00, encode_element(0xA000, 100, TYPE_DATA))
    memory.write_element(0x1C10, encode_element(0x0, 0, TYPE_DATA))
    memory.write_element(0x1C20, encode_element(0x1C10, 0, TYPE_LINK))
    result = split_command(encode_command(0x1C00, 300, 2, 0, 0), memory, 0, 0)
    expect("loop after data", (result.status, [decode_subrequest(p.word)["length"] for p in result.pieces]),
           (LIST_ERR, [100]))
    for count, links, want in ((15, 0, 0), (16, 0, LIST_ERR), (15, 7, 0), (16, 8, LIST_ERR)):
        base = 0x20000 + count * 0x800 + links * 0x40
        address = base
        for k in range(count):
            if k < links:
                memory.write_element(address, encode_element(address + 32, 0, TYPE_LINK))
                address += 32
            else:
                memory.write_element(address, encode_element(0x0, 0, TYPE_DATA))
                address += 16
        memory.write_element(address, encode_element(0x7000, 64, TYPE_LAST))
        result = split_command(encode_command(base, 64, 2, 0, 0), memory, 0, 0)
        expect("empty run %d with %d links" % (count, links), result.status, want)
    for k in range(10):
        memory.write_element(0x1D00 + 16 * k, encode_element(0x0, 0, TYPE_DATA))
        memory.write_element(0x1DB0 + 16 * k, encode_element(0x0, 0, TYPE_DATA))
    memory.write_element(0x1DA0, encode_element(0xB000, 64, TYPE_DATA))
    memory.write_element(0x1E50, encode_element(0xC000, 64, TYPE_LAST))
    result = split_command(encode_command(0x1D00, 128, 2, 0, 0), memory, 0, 0)
    expect("data resets the guard", (result.status, len(result.pieces)), (0, 2))

    # a loop through a data element ends at the total length
    memory.write_element(0x1600, encode_element(0x9000, 100, TYPE_DATA))
    memory.write_element(0x1610, encode_element(0x1600, 0, TYPE_LINK))
    result = split_command(encode_command(0x1600, 250, 2, 0, 0), memory, 0, 0)
    expect("data loop", result.status, LEN_ERR)
    expect("data loop bytes", [decode_subrequest(p.word)["length"] for p in result.pieces], [100, 100, 50])

    # reserved type and read error
    memory.write_element(0x1700, encode_element(0x4000, 64, TYPE_DATA))
    memory.write_element(0x1710, encode_element(0x0, 0, TYPE_RESERVED))
    result = split_command(encode_command(0x1700, 128, 2, 0, 0), memory, 0, 0)
    expect("reserved", result.status, LIST_ERR)
    expect("reserved pieces", len(result.pieces), 1)
    memory.write_element(0x1720, encode_element(0x1800, 0, TYPE_LINK))
    memory.write_element(0x1800, encode_element(0x4000, 64, TYPE_LAST))
    memory.error_beats.add(0x1800)
    result = split_command(encode_command(0x1720, 64, 2, 0, 0), memory, 0, 0)
    expect("read error", result.status, LIST_ERR)

    # addresses at and above 16 TB
    memory.write_element(0x1900, encode_element(ADDRESS_LIMIT - 256, 256, TYPE_LAST))
    result = split_command(encode_command(0x1900, 256, 2, 0, 0), memory, 0, 0)
    expect("top of map", (result.status, len(result.pieces)), (0, 1))
    memory.write_element(0x1910, encode_element(ADDRESS_LIMIT - 16, 32, TYPE_LAST))
    result = split_command(encode_command(0x1910, 32, 2, 0, 0), memory, 0, 0)
    expect("crossing 16 TB", (result.status, len(result.pieces)), (ADDR_ERR, 0))
    memory.write_element(0x1920, encode_element(MASK64 - 255, 256, TYPE_LAST))
    result = split_command(encode_command(0x1920, 256, 2, 0, 0), memory, 0, 0)
    expect("top of 64 bits", (result.status, len(result.pieces)), (ADDR_ERR, 0))

    # zero total length reads nothing
    result = split_command(encode_command(0xDEAD0, 0, 2, 0, 0), memory, 0, 0)
    expect("zero total", (result.status, len(result.pieces)), (LEN_ERR, 0))

    # markers
    memory.write_element(0x1A00, encode_element((MARK_ERROR << 40) | 0x4000, 64, TYPE_LAST))
    result = split_command(encode_command(0x1A00, 64, 2, 0, 0), memory, 0, 0)
    expect("error marker", result.status, CPL_ERR)

    # hash is independent of the slot field and depends on the channel
    word = encode_subrequest(0x1234, 256, 0, 0, 1, 0)
    expect("hash slot", subrequest_hash(3, word), subrequest_hash(3, word | (0x5A << 53)))
    if subrequest_hash(3, word) == subrequest_hash(4, word):
        failures.append("hash ignores the channel")

    # the test of the test: a wrong expectation must be reported
    saved = len(failures)
    expect("probe", 1, 2)
    checks.pop()
    if len(failures) == saved:
        failures.append("self test cannot fail")
    else:
        del failures[saved:]

    for line in failures:
        print("FAIL " + line)
    print("%d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
