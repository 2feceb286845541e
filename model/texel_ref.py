from dataclasses import dataclass, field

NUM_SLOTS = 4
NUM_TEXELS = 16
NUM_BANKS = 4
NUM_SETS = 16
NUM_WAYS = 3
WORDS_PER_LINE = 16
WORD_MASK = 0xFFFFFFFF


@dataclass
class Request:
    line_valid: list
    line_addr: list
    texel_slot: list
    texel_word: list
    sideband: int = 0


@dataclass
class Invalidate:
    pass


def bank_of(addr):
    return addr & 0x3


def set_of(addr):
    return (addr >> 2) & 0xF


def tag_of(addr):
    return addr >> 6


def serving_slots(request):
    """Slot that serves each bank: the lowest-numbered valid slot in that bank."""
    serving = {}
    for slot in range(NUM_SLOTS):
        if request.line_valid[slot]:
            serving.setdefault(bank_of(request.line_addr[slot]), slot)
    return serving


def expected_quad(request, line_words):
    serving = serving_slots(request)
    texels = []
    for texel in range(NUM_TEXELS):
        slot = request.texel_slot[texel]
        if not request.line_valid[slot]:
            texels.append(0)
            continue
        source = serving[bank_of(request.line_addr[slot])]
        words = line_words(request.line_addr[source])
        texels.append(words[request.texel_word[texel]] & WORD_MASK)
    return texels, request.sideband


def expected_stream(requests, line_words):
    """Texels and sideband of every quad, in request order. Invalidate markers give nothing."""
    return [expected_quad(item, line_words) for item in requests if isinstance(item, Request)]


# CACHE STATE

@dataclass
class Line:
    valid: bool = False
    pending: bool = False
    count: int = 0
    tag: int = 0


@dataclass
class CacheState:
    """Line state of the four banks when every lookup completes before any read."""
    lines: list = field(default_factory=lambda: [
        [[Line() for _ in range(NUM_WAYS)] for _ in range(NUM_SETS)] for _ in range(NUM_BANKS)])

    def lookup(self, addr):
        ways = self.lines[bank_of(addr)][set_of(addr)]
        for way, line in enumerate(ways):
            if line.valid and line.tag == tag_of(addr):
                line.count += 1
                return way, True
        for way, line in enumerate(ways):
            if line.count == 0:
                ways[way] = Line(valid=True, pending=True, count=1, tag=tag_of(addr))
                return way, False
        return None, False

    def fill(self, line_id):
        line = self.line(line_id)
        if line.pending:
            line.pending = False
            return True
        return False

    def read(self, line_id):
        line = self.line(line_id)
        assert line.count > 0
        line.count -= 1

    def invalidate(self):
        for bank in self.lines:
            for ways in bank:
                for line in ways:
                    line.valid = False

    def line(self, line_id):
        return self.lines[line_id >> 6][(line_id >> 2) & 0xF][line_id & 0x3]


def line_id(addr, way):
    return (bank_of(addr) << 6) | (set_of(addr) << 2) | way


def expected_l2_requests(requests, state=None):
    """L2 requests, as (addr, line_id), and the string "invalidate" at each marker.

    Lines stay held because nothing is read here, so a lookup that finds no
    zero-count way raises: the stream would stall the bank.
    """
    state = state or CacheState()
    out = []
    for item in requests:
        if isinstance(item, Invalidate):
            state.invalidate()
            out.append("invalidate")
            continue
        for bank, slot in sorted(serving_slots(item).items()):
            addr = item.line_addr[slot]
            way, hit = state.lookup(addr)
            if way is None:
                raise RuntimeError(f"bank {bank} set {set_of(addr)} has no zero-count way")
            if not hit:
                out.append((addr, line_id(addr, way)))
    return out
