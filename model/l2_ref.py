"""Transaction-level reference model of one Sumatra-L2 slice and of the whole cache.

The model steps one request (or one flush operation) at a time, in the order in
which a slice answers them, and returns the response beats as (id, status, data)
tuples.
"""

READ = 0
WRITE = 1
FILL = 2
EVICT = 3
INVALIDATE = 4

OPCODES = {"READ": READ, "WRITE": WRITE, "FILL": FILL, "EVICT": EVICT, "INVALIDATE": INVALIDATE}
OPCODE_NAMES = {value: name for name, value in OPCODES.items()}

OKAY = 0
MISS = 1
DIRTY = 2
ERROR = 3

STATUS_NAMES = {OKAY: "OKAY", MISS: "MISS", DIRTY: "DIRTY", ERROR: "ERROR"}
STATUSES = {name: value for value, name in STATUS_NAMES.items()}

FLUSH_ID = 63
SETS = 64
WAYS = 8
BEATS = 4
SLICES = 8
TAG_BITS = 25
TAG_MASK = (1 << TAG_BITS) - 1
DATA_MASK = (1 << 128) - 1

VALID_BIT = 25
DIRTY_BIT = 26
PARITY_BIT = 27


def split_address(address):
    return (address >> 15) & TAG_MASK, (address >> 9) & (SETS - 1), (address >> 6) & (SLICES - 1)


def line_address(tag, set_index, slice_index):
    return (tag << 15) | (set_index << 9) | (slice_index << 6)


def parity27(value):
    return bin(value & ((1 << 27) - 1)).count("1") & 1


def make_entry(tag, valid, dirty):
    body = (tag & TAG_MASK) | (int(valid) << VALID_BIT) | (int(dirty) << DIRTY_BIT)
    return body | (parity27(body) << PARITY_BIT)


def entry_tag(entry):
    return entry & TAG_MASK


def entry_valid(entry):
    return (entry >> VALID_BIT) & 1


def entry_dirty(entry):
    return (entry >> DIRTY_BIT) & 1


def entry_parity_ok(entry):
    return ((entry >> PARITY_BIT) & 1) == parity27(entry)


def fill_header(victim_address, victim_valid, victim_dirty, way):
    header = victim_address & (((1 << 34) - 1) << 6)
    header |= int(victim_valid) << 40
    header |= int(victim_dirty) << 41
    header |= (way & 7) << 42
    return header


class TreePlru:
    """Seven-bit tree of one set; each node bit names its less recently used half."""

    def __init__(self):
        self.bits = [0] * 7

    def touch(self, way):
        node = 0
        for level in range(3):
            upper = (way >> (2 - level)) & 1
            self.bits[node] = 0 if upper else 1
            node = 2 * node + 1 + upper

    def victim(self, half):
        node = 0
        way = 0
        for level in range(3):
            upper = self.bits[node]
            if level == 0 and half:
                upper = 0
            way = (way << 1) | upper
            node = 2 * node + 1 + upper
        return way


class SliceModel:
    def __init__(self, slice_index=0):
        self.slice_index = slice_index
        self.data = {}
        self.half = False
        self.parity_inject_way = None
        self.access_count = 0
        self.hit_count = 0
        self.miss_count = 0
        self.parity_errors = 0
        self.reset()

    # state after the reset tag walk
    def reset(self):
        self.tags = [[make_entry(0, 0, 0) for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [TreePlru() for _ in range(SETS)]
        self.half = False
        self.parity_inject_way = None
        self.access_count = 0
        self.hit_count = 0
        self.miss_count = 0
        self.parity_errors = 0

    def enabled_ways(self):
        return range(4) if self.half else range(WAYS)

    def inject_parity(self, way):
        self.parity_inject_way = way & 7

    def write_row(self, set_index, updates):
        row = self.tags[set_index]
        for way, entry in updates.items():
            row[way] = entry
        if self.parity_inject_way is not None:
            row[self.parity_inject_way] ^= 1 << PARITY_BIT
            self.parity_inject_way = None

    def line_data(self, set_index, way):
        return list(self.data.get((set_index, way), [0] * BEATS))

    def victim_address(self, set_index, way):
        return line_address(entry_tag(self.tags[set_index][way]), set_index, self.slice_index)

    def lookup(self, set_index, tag):
        for way in self.enabled_ways():
            entry = self.tags[set_index][way]
            if entry_valid(entry) and entry_tag(entry) == tag:
                return way
        return None

    def choose_victim(self, set_index):
        for way in self.enabled_ways():
            if not entry_valid(self.tags[set_index][way]):
                return way
        return self.plru[set_index].victim(self.half)

    def access(self, opcode, address, request_id, beats=None):
        self.access_count = (self.access_count + 1) & 0xFFFFFFFF
        if opcode not in OPCODE_NAMES:
            return [(request_id, ERROR, 0)]

        tag, set_index, _ = split_address(address)
        row = self.tags[set_index]

        bad = [way for way in range(WAYS) if not entry_parity_ok(row[way])]
        if bad:
            self.parity_errors = min(self.parity_errors + 1, 0xFFFF)
            if opcode in (INVALIDATE, FILL):
                self.write_row(set_index, {way: make_entry(0, 0, 0) for way in bad})
            return [(request_id, ERROR, 0)]

        way = self.lookup(set_index, tag)
        if way is None:
            self.miss_count = (self.miss_count + 1) & 0xFFFFFFFF
        else:
            self.hit_count = (self.hit_count + 1) & 0xFFFFFFFF

        if opcode == READ:
            if way is None:
                return [(request_id, MISS, 0)]
            self.plru[set_index].touch(way)
            return [(request_id, OKAY, beat) for beat in self.line_data(set_index, way)]

        if opcode == WRITE:
            if way is None:
                return [(request_id, MISS, 0)]
            self.data[(set_index, way)] = [beat & DATA_MASK for beat in beats]
            self.write_row(set_index, {way: make_entry(tag, 1, 1)})
            self.plru[set_index].touch(way)
            return [(request_id, OKAY, 0)]

        if opcode == FILL:
            if way is not None:
                header = fill_header(0, 0, 0, way)
                self.data[(set_index, way)] = [beat & DATA_MASK for beat in beats]
                self.write_row(set_index, {way: make_entry(tag, 1, 0)})
                self.plru[set_index].touch(way)
                return [(request_id, OKAY, header)]
            way = self.choose_victim(set_index)
            victim = row[way]
            victim_valid = entry_valid(victim)
            victim_dirty = victim_valid and entry_dirty(victim)
            header = fill_header(self.victim_address(set_index, way) if victim_valid else 0,
                                 victim_valid, victim_dirty, way)
            response = [(request_id, OKAY, header)]
            if victim_dirty:
                response += [(request_id, DIRTY, beat) for beat in self.line_data(set_index, way)]
            self.data[(set_index, way)] = [beat & DATA_MASK for beat in beats]
            self.write_row(set_index, {way: make_entry(tag, 1, 0)})
            self.plru[set_index].touch(way)
            return response

        if way is None:
            return [(request_id, MISS, 0)]
        entry = row[way]
        self.write_row(set_index, {way: make_entry(0, 0, 0)})
        if opcode == EVICT and entry_dirty(entry):
            return [(request_id, DIRTY, beat) for beat in self.line_data(set_index, way)]
        return [(request_id, OKAY, 0)]

    # flush operations check only their own entry
    def flush_entry(self, set_index, way):
        entry = self.tags[set_index][way]
        if not entry_parity_ok(entry):
            self.parity_errors = min(self.parity_errors + 1, 0xFFFF)
            self.write_row(set_index, {way: make_entry(0, 0, 0)})
            return []
        response = []
        if entry_valid(entry) and entry_dirty(entry):
            address = self.victim_address(set_index, way)
            response.append((FLUSH_ID, OKAY, fill_header(address, 1, 1, way)))
            response += [(FLUSH_ID, DIRTY, beat) for beat in self.line_data(set_index, way)]
        self.write_row(set_index, {way: make_entry(0, 0, 0)})
        return response

    # each way over sets 0 to 63
    def flush_ways(self, ways):
        response = []
        for way in ways:
            for set_index in range(SETS):
                response += self.flush_entry(set_index, way)
        return response

    def shrink(self):
        response = self.flush_ways(range(4, WAYS))
        self.half = True
        return response

    def grow(self):
        self.half = False
        return []

    def bist(self):
        response = self.flush_ways(range(WAYS))
        for set_index in range(SETS):
            self.write_row(set_index, {way: make_entry(0, 0, 0) for way in range(WAYS)})
        return response

    def dirty_lines(self, ways=range(WAYS)):
        return [(set_index, way) for set_index in range(SETS) for way in ways
                if entry_valid(self.tags[set_index][way]) and entry_dirty(self.tags[set_index][way])]


class CacheModel:
    """Eight slices selected by addr[8:6]; each slice answers in its own order."""

    def __init__(self):
        self.slices = [SliceModel(index) for index in range(SLICES)]

    def access(self, opcode, address, request_id, beats=None):
        slice_index = (address >> 6) & (SLICES - 1)
        return slice_index, self.slices[slice_index].access(opcode, address, request_id, beats)

    def reset(self):
        for one in self.slices:
            one.reset()


def parse_opcode(text):
    text = text.upper()
    if text in OPCODES:
        return OPCODES[text]
    return int(text, 0)


def format_request(opcode, address, request_id, beats=None):
    name = OPCODE_NAMES.get(opcode, str(opcode))
    words = [name, "%010x" % address, str(request_id)]
    if beats is not None:
        words += ["%032x" % beat for beat in beats]
    return " ".join(words)


def format_expect(response):
    """One EXPECT line per run of beats with the same status."""
    lines = []
    index = 0
    while index < len(response):
        request_id, status, _ = response[index]
        end = index
        while end < len(response) and response[end][1] == status and response[end][0] == request_id:
            end += 1
        data = [beat for _, _, beat in response[index:end]]
        if data == [0]:
            lines.append("EXPECT %d %s" % (request_id, STATUS_NAMES[status]))
        else:
            lines.append("EXPECT %d %s %s" % (request_id, STATUS_NAMES[status],
                                             " ".join("%032x" % beat for beat in data)))
        index = end
    return lines


def read_case_file(path):
    """Requests (opcode, address, id, beats) and expected beats (id, status, data) of a vector file."""
    requests = []
    expected = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0].upper() == "EXPECT":
                request_id = int(words[1])
                status = STATUSES.get(words[2].upper(), None)
                if status is None:
                    status = int(words[2], 0)
                data = [int(word, 16) for word in words[3:]] or [0]
                expected += [(request_id, status, beat) for beat in data]
            else:
                beats = [int(word, 16) for word in words[3:7]] or None
                requests.append((parse_opcode(words[0]), int(words[1], 16), int(words[2]), beats))
    return requests, expected
