"""Transaction-level model of one expansion slice and the combiner's result for it."""

from dataclasses import dataclass, fields

from model import bf16

ENTRIES = 32
GROUPS = 128
MAX_MEMBERS = 8
BANKS = 4
HEADER_BITS = 74
DATA_MASK = (1 << 256) - 1
ADDRESS_MASK = (1 << 47) - 1
OFFSET_MASK = (1 << 33) - 1
OFFSET_STORED_MASK = (1 << 34) - 1

LOAD_REQUEST = 0
STORE_REQUEST = 1
LOAD_COMPLETION = 2
STORE_COMPLETION = 3

STATUS_OK = 0
STATUS_MEMBER_ERROR = 1
STATUS_REFUSED = 2

TARGET_GROUP = 0
TARGET_OFFSET = 1
TARGET_STATUS = 5

OP_STORE = 1
OP_LOAD = 2

FLAG_STRAY = 1
FLAG_REFUSED = 2
FLAG_MEMBER_ERROR = 4


@dataclass(frozen=True)
class Header:
    """The 74-bit link header; field order is from the top bit down."""

    cls: int = 0
    port: int = 0
    tag: int = 0
    group: int = 0
    status: int = 0
    slice: int = 0
    addr: int = 0

    WIDTHS = {"cls": 2, "port": 6, "tag": 8, "group": 7, "status": 2, "slice": 2, "addr": 47}

    def pack(self):
        value = 0
        for field in fields(self):
            width = self.WIDTHS[field.name]
            item = getattr(self, field.name)
            if not 0 <= item < 1 << width:
                raise ValueError(f"{field.name} = {item} does not fit in {width} bits")
            value = (value << width) | item
        return value

    @classmethod
    def unpack(cls, value):
        if not 0 <= value < 1 << HEADER_BITS:
            raise ValueError("header wider than 74 bits")
        items = {}
        for field in reversed(fields(cls)):
            width = cls.WIDTHS[field.name]
            items[field.name] = value & ((1 << width) - 1)
            value >>= width
        return cls(**items)


def field_lsb(name):
    lsb = 0
    for field in reversed(fields(Header)):
        if field.name == name:
            return lsb
        lsb += Header.WIDTHS[field.name]
    raise KeyError(name)


@dataclass(frozen=True)
class Transfer:
    """One transfer on a 330-bit link."""

    header: Header
    data: int = 0


@dataclass(frozen=True)
class CombinerBeat:
    """One load completion forwarded on cmb; status is specified only on the last beat."""

    entry: int
    first: bool
    last: bool
    status: int
    data: int


@dataclass
class RequestOutcome:
    entry: int
    refused: bool
    replicas: list
    response: Transfer = None


@dataclass
class CompletionOutcome:
    counted: bool
    reason: str = None
    entry: int = None
    slot: int = None
    combiner: CombinerBeat = None
    response: Transfer = None
    overflow: int = 0
    invalid: int = 0


@dataclass
class Group:
    members: list
    count: int
    op: int
    reserved: int

    @classmethod
    def decode(cls, word):
        members = [(word >> (6 * slot)) & 0x3F for slot in range(MAX_MEMBERS)]
        return cls(members, (word >> 48) & 0xF, (word >> 52) & 0x3, word >> 54)


def group_word(members, op, count=None, reserved=0):
    """Group table word for a list of member ports; count defaults to their number."""
    word = 0
    for slot, port in enumerate(members):
        word |= (port & 0x3F) << (6 * slot)
    if count is None:
        count = len(members)
    return word | (count & 0xF) << 48 | (op & 0x3) << 52 | (reserved & 0x3FF) << 54


def table_command_beats(write, target, index, data=0):
    """Beats of one command on the serial table bus."""
    beats = [(int(write) << 15) | (target & 0x7) << 12 | (index & 0xFF)]
    if write:
        beats += [(data >> (16 * beat)) & 0xFFFF for beat in range(4)]
    return beats


def table_answer_beats(data):
    return [(data >> (16 * beat)) & 0xFFFF for beat in range(4)]


class SliceFull(RuntimeError):
    pass


@dataclass
class _Entry:
    sequence: int
    load: bool
    port: int
    tag: int
    refused: bool
    count: int
    counted: int = 0
    received: int = 0
    status: int = STATUS_OK
    partial: int = None
    overflow: int = 0
    invalid: int = 0
    response: Transfer = None


class Slice:
    """One slice: its tables, tracking entries and status flags.

    Calls are taken in the order the slice accepts the transfers, so the
    model has no notion of cycles or of ready.
    """

    def __init__(self, slice_id=0):
        self.slice_id = slice_id
        self.group_table = [0] * GROUPS
        self.offset_banks = [[0] * (2 * GROUPS) for _ in range(BANKS)]
        self.reset()

    def reset(self):
        """Core reset: the tables keep their contents, everything else clears."""
        self.count_copy = [0] * GROUPS
        self.entries = [None] * ENTRIES
        self.flags = 0
        self.sequence = 0

    # Table access

    def table_write(self, target, index, data):
        if target == TARGET_GROUP:
            group = index & 0x7F
            self.group_table[group] = data & ((1 << 64) - 1)
            self.count_copy[group] = (data >> 48) & 0xF
        elif TARGET_OFFSET <= target < TARGET_OFFSET + BANKS:
            self.offset_banks[target - TARGET_OFFSET][index & 0xFF] = data & OFFSET_STORED_MASK
        elif target == TARGET_STATUS:
            self.flags &= ~data & 0x7

    def table_read(self, target, index):
        if target == TARGET_GROUP:
            return self.group_table[index & 0x7F]
        if TARGET_OFFSET <= target < TARGET_OFFSET + BANKS:
            return self.offset_banks[target - TARGET_OFFSET][index & 0xFF]
        if target == TARGET_STATUS:
            return self.status_word()
        return 0

    def program_group(self, group, members, op, offsets=(), count=None, reserved=0):
        """Write a group's table word and one offset per slot (bit 33 included)."""
        for slot, offset in enumerate(offsets):
            self.table_write(TARGET_OFFSET + slot % BANKS, 2 * group + slot // BANKS, offset)
        self.table_write(TARGET_GROUP, group, group_word(members, op, count, reserved))

    def offset(self, group, slot):
        return self.offset_banks[slot % BANKS][2 * group + slot // BANKS] & OFFSET_MASK

    # Status

    @property
    def live(self):
        return sum(entry is not None for entry in self.entries)

    def status_word(self):
        return self.flags | self.live << 16

    def free_entries(self):
        return [index for index, entry in enumerate(self.entries) if entry is None]

    # Requests

    def request(self, header, data=0, entry=None):
        """Accept one request on req; entry is the tracking entry the slice gives it."""
        if isinstance(header, int):
            header = Header.unpack(header)
        if entry is None:
            free = self.free_entries()
            if not free:
                raise SliceFull("no free tracking entry")
            entry = free[0]
        if self.entries[entry] is not None:
            raise SliceFull(f"entry {entry} is in use")

        group = Group.decode(self.group_table[header.group])
        count = self.count_copy[header.group]
        load = header.cls in (LOAD_REQUEST, LOAD_COMPLETION)
        refused = (
            count == 0
            or count > MAX_MEMBERS
            or header.cls >= LOAD_COMPLETION
            or (header.cls == LOAD_REQUEST and not group.op & OP_LOAD)
            or (header.cls == STORE_REQUEST and not group.op & OP_STORE)
        )

        state = _Entry(self.sequence, load, header.port, header.tag, refused, count)
        self.sequence += 1
        self.entries[entry] = state
        if refused:
            self.flags |= FLAG_REFUSED
            state.status = STATUS_REFUSED
            state.response = self._response(state, 0)
            return RequestOutcome(entry, True, [], state.response)

        replicas = []
        for slot in range(count):
            address = (header.addr + self.offset(header.group, slot) * 8) & ADDRESS_MASK
            replica = Header(header.cls, group.members[slot], entry << 3 | slot, 0, 0, self.slice_id, address)
            replicas.append(Transfer(replica, data & DATA_MASK))
        return RequestOutcome(entry, False, replicas)

    # Member completions

    def completion(self, header, data=0):
        """Accept one member completion on cpl."""
        if isinstance(header, int):
            header = Header.unpack(header)
        entry = header.tag >> 3
        slot = header.tag & 0x7
        state = self.entries[entry]

        reason = None
        if header.slice != self.slice_id:
            reason = "slice"
        elif state is None:
            reason = "not live"
        elif state.refused:
            reason = "refused"
        elif header.cls != (LOAD_COMPLETION if state.load else STORE_COMPLETION):
            reason = "class"
        elif slot >= state.count:
            reason = "slot"
        elif state.counted >> slot & 1:
            reason = "repeat"
        if reason is not None:
            self.flags |= FLAG_STRAY
            return CompletionOutcome(False, reason, entry, slot)

        # Count and merge
        state.counted |= 1 << slot
        state.received += 1
        if header.status != STATUS_OK:
            state.status = STATUS_MEMBER_ERROR
            self.flags |= FLAG_MEMBER_ERROR
        first = state.received == 1
        last = state.received == state.count
        outcome = CompletionOutcome(True, None, entry, slot)

        # Reduction in acceptance order
        if state.load:
            data &= DATA_MASK
            if first:
                state.partial = data
            else:
                state.partial, overflow, invalid = bf16.add_words_flags(state.partial, data)
                state.overflow |= overflow
                state.invalid |= invalid
            outcome.combiner = CombinerBeat(entry, first, last, state.status, data)

        if last:
            state.response = self._response(state, state.partial if state.load else 0)
            outcome.response = state.response
            outcome.overflow = state.overflow
            outcome.invalid = state.invalid
        return outcome

    def _response(self, state, data):
        cls = LOAD_COMPLETION if state.load else STORE_COMPLETION
        return Transfer(Header(cls, state.port, state.tag, 0, state.status, 0, 0), data)

    # Requester completions

    def pending_responses(self):
        """Requester completions that may leave on rsp now, by entry, oldest request first."""
        ready = [(state.sequence, index) for index, state in enumerate(self.entries)
                 if state is not None and state.response is not None]
        return {index: self.entries[index].response for _, index in sorted(ready)}

    def release(self, entry):
        """The requester completion of entry left on rsp, which frees the entry."""
        state = self.entries[entry]
        if state is None or state.response is None:
            raise ValueError(f"entry {entry} has no requester completion to send")
        self.entries[entry] = None
        return state.response

    def release_matching(self, transfer):
        """Release the oldest pending completion equal to one seen on rsp; None if there is none."""
        for entry, response in self.pending_responses().items():
            if response == transfer:
                self.release(entry)
                return entry
        return None
