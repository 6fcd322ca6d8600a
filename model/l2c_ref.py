from dataclasses import dataclass, field

WAYS = 8
BANKS = 4
SETS = 256

# Line states
I, S, E, O, M, OWNED_L1D = 0, 1, 2, 3, 4, 5

# L1s, and the states the model keeps for them
L1I, L1D = 0, 1
L1_INVALID, L1_SHARED, L1_MODIFIED = 0, 1, 2

# L1 requests and other transactions
GET_S, GET_M, PUT_M, PROBE_INV, PROBE_SHARED, DROP = 0, 1, 2, 3, 4, 5

# Messages
GRANT_S, GRANT_M, WB_GRANT, WB_CANCEL, INV = 0, 1, 2, 3, 4
READ_SHARED, READ_UNIQUE, WRITEBACK = 0, 1, 2
PROBE_ACK, PROBE_DATA, WB_DATA, HA_WB_CANCEL = 0, 1, 2, 3
NOT_PRESENT, CLEAN, DATA_FOLLOWS = 0, 1, 2
READ_TO_L1, READ_TO_SLICE, WRITE_FILL, WRITE_L1WB = 1, 2, 3, 4

# Grant kinds on ha_dn
HA_GRANT_S, HA_GRANT_E, HA_GRANT_M = 2, 3, 4


def bank_of(line):
    return line & 0x3


def set_of(line):
    return (line >> 2) & 0xFF


def tag_of(line):
    return line >> 10


def line_of(bank, set_index, tag):
    return (tag << 10) | (set_index << 2) | bank


@dataclass
class Way:
    tag: int = 0
    state: int = I
    inclusion: int = 0  # bit 0 L1I, bit 1 L1D


@dataclass
class CacheSet:
    ways: list = field(default_factory=lambda: [Way() for _ in range(WAYS)])
    plru: int = 0  # node n set means the less recently used half is the upper one


@dataclass(frozen=True)
class Message:
    """One message the slice sends. Fields that a link does not carry stay zero."""

    link: str  # "l1_rsp", "ha_req", "ha_rsp" or "da_cmd"
    op: int
    line: int = 0
    destination: int = 0
    result: int = 0
    bank: int = 0
    set_index: int = 0
    way: int = 0
    mask: int = 0


def plru_touch(cache_set, way):
    """Point every node on the way's path away from it."""
    node = 0
    for level in (4, 2, 1):
        upper = (way & level) != 0
        if upper:
            cache_set.plru &= ~(1 << node)
        else:
            cache_set.plru |= 1 << node
        node = 2 * node + (2 if upper else 1)


def plru_victim(cache_set):
    node = 0
    way = 0
    for level in (4, 2, 1):
        upper = (cache_set.plru >> node) & 1
        if upper:
            way += level
        node = 2 * node + (2 if upper else 1)
    return way


class Slice:
    """Applies one whole transaction at a time, with every replay, back-invalidation, grant and writeback it
    causes carried to the end, so no MSHR, victim-buffer line or lock is ever left open between transactions."""

    def __init__(self):
        self.sets = [[CacheSet() for _ in range(SETS)] for _ in range(BANKS)]
        self.l1 = [{}, {}]
        self.messages = []

    # LOOKUP
    def cache_set(self, line):
        return self.sets[bank_of(line)][set_of(line)]

    def find(self, line):
        for way, entry in enumerate(self.cache_set(line).ways):
            if entry.state != I and entry.tag == tag_of(line):
                return way
        return None

    def victim(self, line):
        cache_set = self.cache_set(line)
        for way, entry in enumerate(cache_set.ways):
            if entry.state == I:
                return way
        return plru_victim(cache_set)

    def l1_state(self, source, line):
        return self.l1[source].get(line, L1_INVALID)

    # MESSAGES
    def send(self, link, op, line=0, **fields):
        self.messages.append(Message(link, op, line, **fields))

    def command(self, op, line, way, mask=0):
        self.send("da_cmd", op, bank=bank_of(line), set_index=set_of(line), way=way, mask=mask)

    # BACK-INVALIDATION
    def back_invalidate(self, line, way, mask):
        """Each L1 answers at once, L1D with the line when it holds it modified."""
        entry = self.cache_set(line).ways[way]
        for source in (L1I, L1D):
            if not mask & (1 << source):
                continue
            self.send("l1_rsp", INV, line, destination=source)
            if source == L1D and self.l1_state(L1D, line) == L1_MODIFIED:
                self.command(WRITE_L1WB, line, way, mask=1 << L1D)
                if entry.state == OWNED_L1D:
                    entry.state = M
            entry.inclusion &= ~(1 << source)
            self.l1[source][line] = L1_INVALID

    # TRANSACTIONS
    def apply(self, op, source, line, grant=HA_GRANT_S):
        """Apply one transaction and return the messages it caused."""
        self.messages = []
        if op in (GET_S, GET_M):
            self.request(op, source, line, grant)
        elif op == PUT_M:
            self.put(line)
        elif op in (PROBE_INV, PROBE_SHARED):
            self.probe(op, line)
        elif op == DROP:
            if self.l1_state(source, line) == L1_SHARED:
                self.l1[source][line] = L1_INVALID
        else:
            raise ValueError(f"transaction op {op}")
        self.check()
        return self.messages

    # INVARIANTS
    def check(self):
        """Ownership and inclusion after a whole transaction."""
        for line, state in self.l1[L1I].items():
            if state == L1_MODIFIED:
                raise AssertionError(f"L1I holds line {line:#x} modified")
        for source in (L1I, L1D):
            for line, state in self.l1[source].items():
                if state == L1_INVALID:
                    continue
                way = self.find(line)
                if way is None or not self.cache_set(line).ways[way].inclusion & (1 << source):
                    raise AssertionError(f"L1 {source} holds line {line:#x} without its inclusion bit")
                owned = self.cache_set(line).ways[way].state == OWNED_L1D
                if (state == L1_MODIFIED) != (source == L1D and owned):
                    raise AssertionError(f"line {line:#x} is modified in L1D but not owned by it, or the reverse")
                if state == L1_MODIFIED and self.l1_state(L1I, line) != L1_INVALID:
                    raise AssertionError(f"line {line:#x} is modified in L1D and held by L1I")
        for bank in self.sets:
            for cache_set in bank:
                tags = [entry.tag for entry in cache_set.ways if entry.state != I]
                if len(tags) != len(set(tags)):
                    raise AssertionError("a line is held in two ways of one set")

    def request(self, op, source, line, grant):
        cache_set = self.cache_set(line)
        while True:
            way = self.find(line)
            if way is None:
                break
            entry = cache_set.ways[way]
            if op == GET_S:
                if entry.state == OWNED_L1D and source == L1I:
                    self.back_invalidate(line, way, 1 << L1D)
                    continue
                self.hit(line, way, source, GRANT_S)
                return
            if entry.inclusion & (1 << L1I):
                self.back_invalidate(line, way, 1 << L1I)
                continue
            if entry.state in (E, M, OWNED_L1D):
                entry.state = OWNED_L1D
                self.hit(line, way, source, GRANT_M)
                return
            # Upgrade of a shared line: its own way, no victim
            plru_touch(cache_set, way)
            entry.state = I
            self.send("ha_req", READ_UNIQUE, line)
            self.fill(line, way, source, op, grant)
            return

        way = self.victim(line)
        entry = cache_set.ways[way]
        if entry.state != I and entry.inclusion:
            victim_line = line_of(bank_of(line), set_of(line), entry.tag)
            self.back_invalidate(victim_line, way, entry.inclusion)
        if entry.state == M:
            victim_line = line_of(bank_of(line), set_of(line), entry.tag)
            self.command(READ_TO_SLICE, line, way)
            self.send("ha_req", WRITEBACK, victim_line)
            self.send("ha_rsp", WB_DATA, victim_line)
        plru_touch(cache_set, way)
        entry.state = I
        entry.inclusion = 0
        self.send("ha_req", READ_UNIQUE if op == GET_M else READ_SHARED, line)
        self.fill(line, way, source, op, grant)

    def hit(self, line, way, source, grant):
        entry = self.cache_set(line).ways[way]
        entry.inclusion |= 1 << source
        plru_touch(self.cache_set(line), way)
        self.command(READ_TO_L1, line, way, mask=1 << source)
        self.send("l1_rsp", grant, line, destination=source)
        self.l1[source][line] = L1_MODIFIED if grant == GRANT_M else L1_SHARED

    def fill(self, line, way, source, op, grant):
        entry = self.cache_set(line).ways[way]
        if op == GET_M and grant == HA_GRANT_S:
            grant = HA_GRANT_E
        entry.tag = tag_of(line)
        if op == GET_M:
            entry.state = OWNED_L1D
        else:
            entry.state = {HA_GRANT_S: S, HA_GRANT_E: E, HA_GRANT_M: M}[grant]
        entry.inclusion = 1 << source
        plru_touch(self.cache_set(line), way)
        self.command(WRITE_FILL, line, way, mask=1 << source)
        self.send("l1_rsp", GRANT_M if op == GET_M else GRANT_S, line, destination=source)
        self.l1[source][line] = L1_MODIFIED if op == GET_M else L1_SHARED

    def put(self, line):
        way = self.find(line)
        if way is not None:
            entry = self.cache_set(line).ways[way]
            if entry.state == OWNED_L1D and entry.inclusion & (1 << L1D):
                self.send("l1_rsp", WB_GRANT, line, destination=L1D)
                self.command(WRITE_L1WB, line, way, mask=1 << L1D)
                entry.inclusion &= ~(1 << L1D)
                entry.state = M
                self.l1[L1D][line] = L1_INVALID
                return
        self.send("l1_rsp", WB_CANCEL, line, destination=L1D)

    def probe(self, op, line):
        cache_set = self.cache_set(line)
        while True:
            way = self.find(line)
            if way is None:
                self.send("ha_rsp", PROBE_ACK, line, result=NOT_PRESENT)
                return
            entry = cache_set.ways[way]
            if op == PROBE_INV and entry.inclusion:
                self.back_invalidate(line, way, entry.inclusion)
                continue
            if op == PROBE_SHARED and entry.state == OWNED_L1D:
                self.back_invalidate(line, way, 1 << L1D)
                continue
            break
        if entry.state == M:
            self.command(READ_TO_SLICE, line, way)
            self.send("ha_rsp", PROBE_ACK, line, result=DATA_FOLLOWS)
        else:
            self.send("ha_rsp", PROBE_ACK, line, result=CLEAN)
        if op == PROBE_INV:
            entry.state = I
            entry.inclusion = 0
        else:
            entry.state = S

    # INSPECTION
    def line_state(self, line):
        """(way, state, inclusion) of a line, or None where it is absent."""
        way = self.find(line)
        if way is None:
            return None
        entry = self.cache_set(line).ways[way]
        return way, entry.state, entry.inclusion
