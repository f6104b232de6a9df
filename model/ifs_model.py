import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import fma, mul, neg, recip, accepted_pivot, ONE, MINUS_ONE, POS_ZERO  # noqa: E402

TILES = 16
PORTS = 8
LINKS = 32

VOLTAGE = 0
IMPEDANCE = 1
CURRENT = 2
RESERVED = 3

OKAY = 0
SLVERR = 2

# REGISTER MAP

ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
EVENTS = 0x000C
IRQ_ENABLE = 0x0010
LINK_COUNT = 0x0014
STEP_COUNT = 0x0018
PIVOT_ROW = 0x001C
LATE_COUNT = 0x0020
UNMAPPED_COUNT = 0x0024
REPEAT_COUNT = 0x0028
ODD_PORT_COUNT = 0x002C
RESERVED_COUNT = 0x0030
INCIDENCE = 0x0100
BASE = 0x1000
TILE = 0x2000

ID_DESIGN = 0x49465300

PIVOT_ERROR = 1 << 0
NO_SOLUTION = 1 << 1
OVERRUN = 1 << 2
DROPPED = 1 << 3

BUSY = 1 << 0
VALID = 1 << 1
CURRENT_FLAG = 1 << 2

COUNTER_NAMES = {
    LATE_COUNT: "late",
    UNMAPPED_COUNT: "unmapped",
    REPEAT_COUNT: "repeat",
    ODD_PORT_COUNT: "odd",
    RESERVED_COUNT: "reserved",
}


def incidence_address(tile, port):
    return INCIDENCE + 4 * (PORTS * tile + port)


def base_address(i, j):
    return BASE + 4 * (LINKS * i + j)


def tile_address(tile, p, q):
    return TILE + 4 * (64 * tile + 8 * p + q)


def incidence_entry(link, negative=False, valid=True):
    return (int(valid) | (link << 1) | (int(negative) << 6)) & 0x7F


# BEAT FORMAT

def make_beat(kind, tile, port, parity, value0=None, value1=None, pair=0):
    bits = 0
    if value0 is not None:
        bits |= (value0 & 0xFFFFFFFF) | (1 << 64)
    if value1 is not None:
        bits |= ((value1 & 0xFFFFFFFF) << 32) | (1 << 65)
    bits |= (parity & 1) << 66
    bits |= (pair & 3) << 67
    bits |= (port & 7) << 69
    bits |= (tile & 15) << 72
    bits |= (kind & 3) << 76
    return bits


def split_beat(bits):
    return {
        "value0": bits & 0xFFFFFFFF,
        "value1": (bits >> 32) & 0xFFFFFFFF,
        "present0": (bits >> 64) & 1,
        "present1": (bits >> 65) & 1,
        "parity": (bits >> 66) & 1,
        "pair": (bits >> 67) & 3,
        "port": (bits >> 69) & 7,
        "tile": (bits >> 72) & 15,
        "kind": (bits >> 76) & 3,
    }


# INCIDENCE HELPERS

def entry_fields(entry):
    return entry & 1, (entry >> 1) & 31, (entry >> 6) & 1


def mapped_link(incidence, n, tile, port):
    """Link of a mapped port, or None."""
    valid, link, _ = entry_fields(incidence[PORTS * tile + port])
    if valid and link < n:
        return link
    return None


def port_negative(incidence, tile, port):
    return entry_fields(incidence[PORTS * tile + port])[2] == 1


def mapped_ports(incidence, n):
    """(tile, port, link, negative) of every mapped port, in port order."""
    ports = []
    for tile in range(TILES):
        for port in range(PORTS):
            link = mapped_link(incidence, n, tile, port)
            if link is not None:
                ports.append((tile, port, link, port_negative(incidence, tile, port)))
    return ports


# MATRIX LEVEL

def assemble(base, blocks, incidence, n):
    """Interface matrix M (n x n bits) from Zb and the tile blocks.

    base[i][j] and blocks[t][p][q] are bit patterns. Only entries that the
    block reads must be present (others may be None).
    """
    matrix = [[base[i][j] for j in range(n)] for i in range(n)]
    for i in range(n):
        for j in range(n):
            if matrix[i][j] is None:
                raise ValueError("Zb(%d, %d) never written" % (i, j))
    for tile in range(TILES):
        for p in range(PORTS):
            i = mapped_link(incidence, n, tile, p)
            if i is None:
                continue
            for q in range(PORTS):
                j = mapped_link(incidence, n, tile, q)
                if j is None:
                    continue
                value = blocks[tile][p][q]
                if value is None:
                    raise ValueError("Z_%d(%d, %d) never stored" % (tile, p, q))
                negative = port_negative(incidence, tile, p) != port_negative(incidence, tile, q)
                sigma = MINUS_ONE if negative else ONE
                matrix[i][j] = fma(sigma, value, matrix[i][j])
    return matrix


def right_hand_side(voltages, incidence, n):
    """e (n bits) from voltages[t][p]."""
    e = [POS_ZERO] * n
    for tile, port, link, negative in mapped_ports(incidence, n):
        sign = MINUS_ONE if negative else ONE
        e[link] = fma(sign, voltages[tile][port], e[link])
    return e


def factor(matrix, n):
    """LDU factor in place. Returns (factor, None) or (None, aborted row)."""
    work = [list(row[:n]) for row in matrix[:n]]
    for k in range(n):
        d = work[k][k]
        if not accepted_pivot(d):
            return None, k
        r = recip(d)
        pivot_row = work[k]
        column = [work[i][k] for i in range(k + 1, n)]
        for j in range(k + 1, n):
            pivot_row[j] = mul(pivot_row[j], r)
        for offset, i in enumerate(range(k + 1, n)):
            work[i][k] = mul(column[offset], r)
        for offset, i in enumerate(range(k + 1, n)):
            minus_a = neg(column[offset])
            row = work[i]
            for j in range(k + 1, n):
                row[j] = fma(minus_a, pivot_row[j], row[j])
        pivot_row[k] = r
    return work, None


def forward(lu, e, n):
    y = list(e[:n])
    z = [POS_ZERO] * n
    for k in range(n):
        for i in range(k + 1, n):
            y[i] = fma(neg(lu[i][k]), y[k], y[i])
        z[k] = mul(y[k], lu[k][k])
    return z


def backward(lu, z, n):
    x = list(z[:n])
    for k in range(n - 1, -1, -1):
        for i in range(k):
            x[i] = fma(neg(lu[i][k]), x[k], x[i])
    return x


def solve(lu, e, n):
    return backward(lu, forward(lu, e, n), n)


def current_beats(x, incidence, n, parity):
    """Drain beats, in order of tile and then even port."""
    beats = []
    for tile in range(TILES):
        for port in range(0, PORTS, 2):
            values = []
            for end in (port, port + 1):
                link = mapped_link(incidence, n, tile, end)
                if link is None:
                    values.append(None)
                elif port_negative(incidence, tile, end):
                    values.append(neg(x[link]))
                else:
                    values.append(x[link])
            if values == [None, None]:
                continue
            beats.append(make_beat(CURRENT, tile, port, parity, values[0], values[1]))
    return beats


# STEP LEVEL

class Step:
    """Outcome of one step, fixed at its solve start."""

    def __init__(self, number, parity):
        self.number = number
        self.parity = parity
        self.beats = []
        self.switching = False
        self.new_factor = None
        self.aborted_row = None
        self.no_solution = False


class IfsModel:
    """The block at its ports and registers, one event at a time.

    Time is not modelled. A step's outcome is fixed when its solve starts,
    and its effects on registers land when finish() says that its step_done
    has come. step_start() before that is an overrun. An aborted factor is
    the exception: its PIVOT_ERROR and PIVOT_ROW land at the solve start,
    because the block records them at the refused pivot, so an abandon
    later in the step keeps them.
    """

    def __init__(self, revision=1):
        assert revision in (1, 2), revision
        self.revision = revision
        self.base = [[None] * LINKS for _ in range(LINKS)]
        self.blocks = [[[None] * PORTS for _ in range(PORTS)] for _ in range(TILES)]
        self.voltages = [[None] * PORTS for _ in range(TILES)]
        self.listeners = []
        self.step_number = 0
        self.step = None
        self.phase = "idle"
        self.reset_core()

    # RESET

    def reset_core(self):
        self._abandon()
        self.enable = False
        self.irq_enable = 0
        self.events = 0
        self.link_count = LINKS
        self.step_count = 0
        self.pivot_row = 0
        self.counters = dict.fromkeys(COUNTER_NAMES.values(), 0)
        self.incidence = [0] * (TILES * PORTS)
        self.masks = [set() for _ in range(TILES)]
        self.seen_impedance = set()
        self.arrived = set()
        self.factor_in_use = None
        self.valid = False
        self.current = False
        self.phase = "idle"
        self.parity = 0
        self.step = None

    # EVENTS TO LISTENERS

    def _tell(self, *message):
        for listener in self.listeners:
            listener(*message)

    def _abandon(self):
        if self.step is not None and self.phase == "solve":
            self._tell("abandon", self.step.number)
        self.step = None

    # STEP CONTROL

    def step_start(self, parity):
        self.parity = parity & 1
        if not self.enable:
            return
        if self.phase in ("collect", "solve"):
            self.events |= OVERRUN
            self._abandon()
        self.step_number += 1
        self.step = Step(self.step_number, self.parity)
        self.phase = "collect"
        self.arrived = set()
        self.seen_impedance = set()
        self._try_solve()

    def finish(self):
        """The step's step_done has come (the bench saw its queue empty)."""
        if self.phase != "solve":
            return
        step = self.step
        if step.new_factor is not None:
            self.factor_in_use = step.new_factor
            self.valid = True
            self.current = True
        if step.no_solution:
            self.events |= NO_SOLUTION
        if step.beats:
            self.step_count = (self.step_count + 1) & 0xFFFFFFFF
        self.phase = "done"
        self._tell("finish", step.number)

    def busy(self):
        return self.phase == "solve"

    # EXCHANGE INPUT

    def _count(self, name):
        if self.counters[name] < 0xFFFF:
            self.counters[name] += 1
        self.events |= DROPPED

    def _mapped(self, tile, port):
        return mapped_link(self.incidence, self.link_count, tile, port)

    def beat(self, bits):
        if not self.enable or self.phase == "idle":
            return
        fields = split_beat(bits)
        kind = fields["kind"]
        tile = fields["tile"]
        port = fields["port"]
        if kind in (CURRENT, RESERVED):
            self._count("reserved")
            return
        if fields["parity"] != self.parity or (kind == IMPEDANCE and self.phase != "collect"):
            self._count("late")
            if kind == IMPEDANCE:
                self.masks[tile] = set()
            return
        if kind == VOLTAGE and port % 2:
            self._count("odd")
            return

        values = [(fields["present0"], fields["value0"]), (fields["present1"], fields["value1"])]
        if kind == VOLTAGE:
            for offset, (present, value) in enumerate(values):
                if not present:
                    continue
                end = port + offset
                if self._mapped(tile, end) is None:
                    self._count("unmapped")
                elif (tile, end) in self.arrived:
                    self._count("repeat")
                else:
                    self.voltages[tile][end] = value
                    self.arrived.add((tile, end))
            self._try_solve()
            return

        if tile not in self.seen_impedance:
            self.seen_impedance.add(tile)
            self.masks[tile] = set()
        for offset, (present, value) in enumerate(values):
            if not present:
                continue
            column = 2 * fields["pair"] + offset
            if self._mapped(tile, port) is None or self._mapped(tile, column) is None:
                self._count("unmapped")
                continue
            self.blocks[tile][port][column] = value
            self.masks[tile].add((port, column))
            self.current = False

    # SOLVE

    def _mapped_list(self):
        return mapped_ports(self.incidence, self.link_count)

    def tile_complete(self, tile):
        ports = [p for p in range(PORTS) if self._mapped(tile, p) is not None]
        return all((p, q) in self.masks[tile] for p in ports for q in ports)

    def _try_solve(self):
        if self.phase != "collect":
            return
        mapped = self._mapped_list()
        if any((tile, port) not in self.arrived for tile, port, _, _ in mapped):
            return
        self.phase = "solve"
        step = self.step
        n = self.link_count
        tiles = sorted({tile for tile, _, _, _ in mapped})

        if not all(self.tile_complete(tile) for tile in tiles):
            step.no_solution = True
        else:
            lu = self.factor_in_use
            if not self.current:
                step.switching = True
                matrix = assemble(self.base, self.blocks, self.incidence, n)
                step.new_factor, step.aborted_row = factor(matrix, n)
                if step.aborted_row is not None:
                    self._abort(step.aborted_row)
                if step.new_factor is not None:
                    lu = step.new_factor
                elif not self.valid:
                    lu = None
            if lu is None:
                step.no_solution = True
            else:
                e = right_hand_side(self.voltages, self.incidence, n)
                x = solve(lu, e, n)
                step.beats = current_beats(x, self.incidence, n, step.parity)
        self._tell("solve", step)

    def _abort(self, row):
        # Revision 2 keeps the first row since PIVOT_ERROR was cleared
        if self.revision == 1 or not self.events & PIVOT_ERROR:
            self.pivot_row = row
        self.events |= PIVOT_ERROR

    # REGISTERS

    def _config_locked(self):
        return self.enable or self.busy()

    def _config_changed(self):
        self.valid = False
        self.current = False

    def _status(self):
        return int(self.busy()) | (int(self.valid) << 1) | (int(self.current) << 2)

    def _ends(self, link, skip):
        count = 0
        for index, entry in enumerate(self.incidence):
            valid, other, _ = entry_fields(entry)
            if index != skip and valid and other == link:
                count += 1
        return count

    def write(self, address, data, strobe=0xF):
        """AXI write; returns the response."""
        data &= 0xFFFFFFFF
        if strobe != 0xF or address % 4:
            return SLVERR
        if address == CONTROL:
            enable = bool(data & 1)
            if self.enable and not enable:
                self._abandon()
                self.phase = "idle"
            elif enable and not self.enable:
                self.phase = "idle"
            self.enable = enable
            return OKAY
        if address == EVENTS:
            self.events &= ~data & 0xF
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = data & 0xF
            return OKAY
        if address in COUNTER_NAMES:
            self.counters[COUNTER_NAMES[address]] = 0
            return OKAY
        if address == LINK_COUNT:
            if self._config_locked() or not 1 <= data <= LINKS:
                return SLVERR
            self.link_count = data
            self._config_changed()
            return OKAY
        if INCIDENCE <= address < INCIDENCE + 4 * TILES * PORTS:
            index = (address - INCIDENCE) // 4
            entry = data & 0x7F
            valid, link, _ = entry_fields(entry)
            if self._config_locked():
                return SLVERR
            if valid and self._ends(link, index) >= 2:
                return SLVERR
            self.incidence[index] = entry
            self.masks[index // PORTS] = set()
            self._config_changed()
            return OKAY
        if BASE <= address < BASE + 4 * LINKS * LINKS:
            if self._config_locked():
                return SLVERR
            index = (address - BASE) // 4
            self.base[index // LINKS][index % LINKS] = data
            self._config_changed()
            return OKAY
        return SLVERR

    def read(self, address):
        """AXI read; returns (data, response). Data None means not defined."""
        if address % 4:
            return 0, SLVERR
        simple = {
            ID: ID_DESIGN | self.revision,
            CONTROL: int(self.enable),
            STATUS: self._status(),
            EVENTS: self.events,
            IRQ_ENABLE: self.irq_enable,
            LINK_COUNT: self.link_count,
            STEP_COUNT: self.step_count,
            PIVOT_ROW: self.pivot_row,
        }
        if address in simple:
            return simple[address], OKAY
        if address in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[address]], OKAY
        if INCIDENCE <= address < INCIDENCE + 4 * TILES * PORTS:
            return self.incidence[(address - INCIDENCE) // 4], OKAY
        if BASE <= address < BASE + 4 * LINKS * LINKS:
            if self._config_locked():
                return 0, SLVERR
            index = (address - BASE) // 4
            return self.base[index // LINKS][index % LINKS], OKAY
        if TILE <= address < TILE + 4 * TILES * 64:
            if self._config_locked():
                return 0, SLVERR
            index = (address - TILE) // 4
            return self.blocks[index // 64][(index // 8) % 8][index % 8], OKAY
        return 0, SLVERR

    def irq(self):
        return int(bool(self.events & self.irq_enable))
