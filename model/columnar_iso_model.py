"""Cycle-level reference model of columnar_iso at its ports, as the interface document specifies them."""

from dataclasses import dataclass, field

# Schedule
GRID = 32
TILES = 64
DEPOSIT_CYCLES = 256
RESULT_CYCLE = 344
BUSY_CYCLES = 408
RESET_HOLDOFF = 64
MAX_CANDIDATES = 64
WEIGHT_ONE = 256
BIST_BOUND = 2000

# An access presented in clk cycle s with its readies high is made on the clk edge that
# ends cycle s + 4, which judges the object word of port cycle s + 3.
EXACT_DELAY = 3

# Object kinds
TRACK = 0
NEUTRAL = 1
CANDIDATE = 2
EMPTY = 3

# Error bits
EVENT_BUSY = 0
EVENT_BIST = 1
EVENT_RESET = 2
WORD = 3
CANDIDATE_DROP = 4
WEIGHT = 5
ERROR_NAMES = ["EVENT_BUSY", "EVENT_BIST", "EVENT_RESET", "WORD", "CANDIDATE", "WEIGHT"]

# Register map
ID = 0x000
DENSITY_MODE = 0x004
THRESHOLDS = 0x008
AREA_BASE = 0x010
ERROR_STATUS = 0x100
EVENT_COUNT = 0x104
ERROR_COUNT_BASE = 0x108
BIST_CONTROL = 0x200
BIST_STATUS = 0x204
BIST_FAIL = 0x208

ID_VALUE = 0xC1500001
THRESHOLDS_RESET = 0x00002040
AREA_RESET = 0x40

OKAY = 0
SLVERR = 2


def object_word(kind, eta=0, phi=0, pt=0, vertex=0, charged=0, first=0, reserved=0):
    return ((first & 1) << 63 | (reserved & 0xFFFFFFF) << 35 | (kind & 3) << 33
            | (charged & 1) << 32 | (vertex & 63) << 26 | (eta & 31) << 21
            | (phi & 31) << 16 | (pt & 0xFFFF))


def vertex_word(index, weight, reserved_low=0, reserved_high=0):
    return ((reserved_high & 0x3FF) << 22 | (index & 63) << 16
            | (reserved_low & 0x7F) << 9 | (weight & 0x1FF))


def result_word(index, eta, phi, pt, iso, loose, tight):
    return (int(tight) << 49 | int(loose) << 48 | iso << 32 | index << 26
            | eta << 21 | phi << 16 | pt)


def cone_bins(eta, phi):
    corners = {(-1, -1), (-1, 2), (2, -1), (2, 2)}
    bins = []
    for de in range(-1, 3):
        for dp in range(-1, 3):
            if (de, dp) in corners:
                continue
            e = eta + de
            p = phi + dp
            if 0 <= e < GRID and 0 <= p < GRID:
                bins.append((e, p))
    return bins


@dataclass
class Config:
    density_mode: int = 0
    loose: int = THRESHOLDS_RESET & 0xFF
    tight: int = (THRESHOLDS_RESET >> 8) & 0xFF
    area: list = field(default_factory=lambda: [AREA_RESET] * GRID)

    def copy(self):
        return Config(self.density_mode, self.loose, self.tight, list(self.area))


@dataclass
class Candidate:
    pt: int
    eta: int
    phi: int
    charged: int
    share: int


class Event:
    def __init__(self, start, weights, config):
        self.start = start
        self.weights = weights
        self.config = config
        self.grid = {}
        self.candidates = []
        self.abandoned = None

    def deposit(self, word):
        kind = (word >> 33) & 3
        pt = word & 0xFFFF
        eta = (word >> 21) & 31
        phi = (word >> 16) & 31
        vertex = (word >> 26) & 63
        charged = (word >> 32) & 1
        if kind == TRACK:
            share = (pt * self.weights[vertex]) >> 8
            sums = self.grid.setdefault((eta, phi), [0, 0, 0])
            sums[0] = min(0xFFFF, sums[0] + share)
            sums[1] = min(0xFFFF, sums[1] + pt - share)
        elif kind == NEUTRAL:
            sums = self.grid.setdefault((eta, phi), [0, 0, 0])
            sums[2] = min(0xFFFF, sums[2] + pt)
        elif kind == CANDIDATE:
            if len(self.candidates) >= MAX_CANDIDATES:
                return CANDIDATE_DROP
            share = (pt * self.weights[vertex]) >> 8 if charged else 0
            self.candidates.append(Candidate(pt, eta, phi, charged, share))
        return None


def tile_sums(grid):
    sums = [0] * TILES
    for (eta, phi), (primary, pileup, neutral) in grid.items():
        sums[(eta // 4) * 8 + phi // 4] += pileup + neutral
    return sums


def region_densities(grid, mode, tiles_per_region):
    sums = tile_sums(grid)
    densities = []
    for start in range(0, TILES, tiles_per_region):
        region = sums[start:start + tiles_per_region]
        if mode == 0:
            densities.append(sorted(region)[tiles_per_region // 2 - 1])
        else:
            densities.append(sum(region) >> (tiles_per_region.bit_length() - 1))
    return densities


def event_results(event, tiles_per_region):
    config = event.config
    densities = region_densities(event.grid, config.density_mode, tiles_per_region)
    words = []
    for index, cand in enumerate(event.candidates):
        bins = cone_bins(cand.eta, cand.phi)
        primary = 0
        neutral = 0
        for b in bins:
            sums = event.grid.get(b, (0, 0, 0))
            primary += sums[0]
            neutral += sums[2]
        if cand.charged:
            charged_part = max(0, primary - cand.share)
            neutral_part = neutral
        else:
            charged_part = primary
            neutral_part = max(0, neutral - cand.pt)
        density = densities[cand.eta // (tiles_per_region // 2)]
        correction = (density * config.area[cand.eta] * len(bins)) >> 10
        iso = min(0xFFFF, charged_part + max(0, neutral_part - correction))
        loose = 128 * iso <= config.loose * cand.pt
        tight = 128 * iso <= config.tight * cand.pt
        words.append(result_word(index, cand.eta, cand.phi, cand.pt, iso, loose, tight))
    return words


@dataclass
class Timing:
    """Freedom that the interface leaves to the design, swept by the generator.

    axi_delay: cycles from the last channel of an access being presented to its effect.
    error_delay: cycles from an offending word on the port to its register update.
    bist_delay: cycles from a start being taken to the run owning the SRAMs.
    bist_length: cycles of a run after bist_delay.
    """
    axi_delay: int = 0
    error_delay: int = 0
    bist_delay: int = 0
    bist_length: int = 1300


@dataclass
class Inputs:
    rst_n: int = 0
    axi_rst_n: int = 0
    bist_start: int = 0
    obj_valid: int = 0
    obj_data: int = 0
    vtx_valid: int = 0
    vtx_data: int = 0


# AXI operations
WRITE = 0
READ = 1
WRITE_READ = 2
AW_ONLY = 3
READ_HELD = 4
WRITE_THEN_READ = 5


@dataclass
class AxiOp:
    start: int
    kind: int
    waddr: int = 0
    raddr: int = 0
    wdata: int = 0
    wstrb: int = 0xF
    aw_delay: int = 0
    w_delay: int = 0
    immediate: bool = True
    exact: bool = False
    # filled by the model
    bresp: object = None
    rresp: object = None
    rdata: object = None
    rmask: int = 0


@dataclass
class BistRun:
    start: int
    source: str
    passed: int
    end: int
    abandoned: bool = False


class Engine:
    def __init__(self, timing, tiles_per_region=16, stuck_mask=0):
        self.timing = timing
        self.tiles_per_region = tiles_per_region
        self.stuck_mask = stuck_mask

        self.registers = Config()
        self.copy = Config()

        self.released = 0
        self.in_reset = True
        self.front = [None] * 64
        self.back = [None] * 64
        self.event = None
        self.dropping = False
        self.events = []

        self.error_status = 0
        self.error_count = [0] * 6
        self.event_count = 0
        self.pending_errors = {}

        self.bist_runs = []
        self.bist_armed = True
        self.bist_status = 0
        self.bist_fail = 0

        self.reset_falls = []
        self.accepted_now = False
        self.axi_live = False
        self.axi_rst_n_before = 0
        self.config_live = False

    # state queries
    def busy(self, cycle):
        event = self.event
        return (event is not None and event.abandoned is None
                and event.start <= cycle < event.start + BUSY_CYCLES)

    def bist_owner(self, cycle):
        run = self.bist_runs[-1] if self.bist_runs else None
        return run is not None and not run.abandoned and run.start <= cycle < run.end

    def bist_dropping(self, cycle):
        run = self.bist_runs[-1] if self.bist_runs else None
        return (run is not None and not run.abandoned
                and run.start + 1 + self.timing.bist_delay <= cycle < run.end)

    def idle(self, cycle, accepted):
        return (not self.in_reset and not self.busy(cycle)
                and not self.bist_owner(cycle) and not accepted)

    def record(self, cycle, bit):
        self.pending_errors.setdefault(cycle + self.timing.error_delay, []).append(bit)

    # weight table
    def weight(self, table, index):
        entry = table[index]
        return 0 if entry is None else entry

    def swap(self):
        self.front, self.back = self.back, [None] * 64

    # one clk cycle
    def step(self, cycle, inputs, axi_effects):
        self.axi_live = inputs.axi_rst_n
        self.accepted_now = False

        # The registers and the copy enable change only at the axi_clk edges that start the
        # even clk cycles, from the axi_rst_n of the axi_clk cycle before.
        if cycle % 2 == 0:
            self.config_live = bool(self.axi_rst_n_before)
            if not self.config_live:
                self.registers = Config()
            self.axi_rst_n_before = inputs.axi_rst_n

        if not inputs.rst_n:
            if not self.in_reset:
                self.reset_falls.append(cycle)
            self.in_reset = True
            if self.event is not None and self.event.abandoned is None and self.busy(cycle):
                self.event.abandoned = cycle
            run = self.bist_runs[-1] if self.bist_runs else None
            if run is not None and not run.abandoned and cycle < run.end:
                run.abandoned = True
                run.end = cycle
            self.event = None
            self.dropping = False
            self.front = [None] * 64
            self.back = [None] * 64
            self.copy = Config()
            self.error_status = 0
            self.error_count = [0] * 6
            self.event_count = 0
            self.pending_errors = {}
            self.bist_status = 0
            self.bist_fail = 0
            self.bist_armed = True
            for effect in axi_effects:
                effect(self, cycle)
            return

        if self.in_reset:
            self.in_reset = False
            self.released = cycle
        accepted = False

        # BIST end
        run = self.bist_runs[-1] if self.bist_runs else None
        if run is not None and not run.abandoned and cycle == run.end:
            self.bist_status = 0b010 | (run.passed << 2)
            self.bist_fail = self.stuck_mask

        # object word
        if inputs.obj_valid:
            word = inputs.obj_data
            if word >> 63:
                reasons = []
                if self.busy(cycle):
                    reasons.append(EVENT_BUSY)
                elif self.bist_dropping(cycle):
                    reasons.append(EVENT_BIST)
                elif self.bist_owner(cycle):
                    raise ValueError(f"first word at {cycle} is too close to a BIST start")
                if cycle - self.released < RESET_HOLDOFF:
                    reasons.append(EVENT_RESET)
                if reasons:
                    for reason in reasons:
                        self.record(cycle, reason)
                    self.dropping = True
                    self.back = [None] * 64
                else:
                    accepted = True
                    self.dropping = False
                    self.swap()
                    self.event = Event(cycle, list(self.weight(self.front, i) for i in range(64)),
                                       None)
                    self.events.append(self.event)
                    self.event_count = min(0xFFFF, self.event_count + 1)
                    error = self.event.deposit(word)
                    if error is not None:
                        self.record(cycle, error)
            elif self.dropping:
                pass
            elif self.event is not None and cycle - self.event.start < DEPOSIT_CYCLES:
                error = self.event.deposit(word)
                if error is not None:
                    self.record(cycle, error)
            else:
                self.record(cycle, WORD)

        # vertex word
        if inputs.vtx_valid:
            index = (inputs.vtx_data >> 16) & 63
            weight = inputs.vtx_data & 0x1FF
            if weight > WEIGHT_ONE:
                weight = WEIGHT_ONE
                self.record(cycle, WEIGHT)
            self.back[index] = weight

        # configuration copy in cycle 1
        event = self.event
        if event is not None and event.config is None and cycle == event.start + 1:
            event.config = self.registers.copy() if self.config_live else self.copy.copy()
            self.copy = event.config.copy()

        # register accesses
        self.accepted_now = accepted
        for effect in axi_effects:
            effect(self, cycle)

        # BIST start by the pin
        if not inputs.bist_start:
            self.bist_armed = True
        elif self.bist_armed and self.idle(cycle, accepted):
            self.start_bist(cycle, "pin")
            self.bist_armed = False

        # error registers
        for bit in self.pending_errors.pop(cycle, []):
            self.error_status |= 1 << bit
            self.error_count[bit] = min(0xFFFF, self.error_count[bit] + 1)

    def start_bist(self, cycle, source):
        end = cycle + self.timing.bist_delay + self.timing.bist_length
        self.bist_runs.append(BistRun(cycle, source, int(self.stuck_mask == 0), end))
        self.bist_status = 0b001
        self.bist_fail = 0

    # registers
    def clk_domain(self, address):
        return (address in (ERROR_STATUS, EVENT_COUNT, BIST_CONTROL, BIST_STATUS, BIST_FAIL)
                or ERROR_COUNT_BASE <= address < ERROR_COUNT_BASE + 24)

    def read(self, address, cycle):
        address &= 0xFFC
        regs = self.registers
        if address == ID:
            return OKAY, ID_VALUE, 0xFFFFFFFF
        if address == DENSITY_MODE:
            return OKAY, regs.density_mode, 0xFFFFFFFF
        if address == THRESHOLDS:
            return OKAY, regs.tight << 8 | regs.loose, 0xFFFFFFFF
        if AREA_BASE <= address < AREA_BASE + 32:
            n = (address - AREA_BASE) // 4
            value = 0
            for i in range(4):
                value |= regs.area[4 * n + i] << (8 * i)
            return OKAY, value, 0xFFFFFFFF
        if self.clk_domain(address):
            if self.in_reset:
                return SLVERR, 0, 0
            if address == ERROR_STATUS:
                return OKAY, self.error_status, 0xFFFFFFFF
            if address == EVENT_COUNT:
                return OKAY, self.event_count, 0xFFFFFFFF
            if address == BIST_CONTROL:
                return OKAY, 0, 0xFFFFFFFF
            if address == BIST_STATUS:
                mask = 0xFFFFFFFB if self.bist_status & 1 else 0xFFFFFFFF
                return OKAY, self.bist_status, mask
            if address == BIST_FAIL:
                mask = 0 if self.bist_status & 1 else 0xFFFFFFFF
                return OKAY, self.bist_fail, mask
            return OKAY, self.error_count[(address - ERROR_COUNT_BASE) // 4], 0xFFFFFFFF
        return SLVERR, 0, 0xFFFFFFFF

    def write(self, address, data, strb, cycle):
        """Returns the response, or None where the interface leaves it open."""
        if not self.axi_live:
            raise ValueError(f"write at {cycle} lands in an AXI reset")
        address &= 0xFFC
        regs = self.registers
        if address == ID:
            return None
        if address == DENSITY_MODE:
            if strb & 1:
                regs.density_mode = data & 1
            return OKAY
        if address == THRESHOLDS:
            if strb & 1:
                regs.loose = data & 0xFF
            if strb & 2:
                regs.tight = (data >> 8) & 0xFF
            return OKAY
        if AREA_BASE <= address < AREA_BASE + 32:
            n = (address - AREA_BASE) // 4
            for i in range(4):
                if strb >> i & 1:
                    regs.area[4 * n + i] = (data >> (8 * i)) & 0xFF
            return OKAY
        if self.clk_domain(address):
            if self.in_reset:
                return SLVERR
            if address == ERROR_STATUS:
                if strb & 1:
                    self.error_status &= ~(data & 0x3F)
                return OKAY
            if ERROR_COUNT_BASE <= address < ERROR_COUNT_BASE + 24:
                if strb != 0xF:
                    raise ValueError("a counter write with partial strobes is left open")
                self.error_count[(address - ERROR_COUNT_BASE) // 4] = 0
                return OKAY
            if address == BIST_CONTROL:
                if strb & 1 and data & 1:
                    if not self.idle(cycle, self.accepted_now):
                        return SLVERR
                    self.start_bist(cycle, "register")
                return OKAY
            return None
        return SLVERR


@dataclass
class Outcome:
    results: dict
    dont_care: list
    responses: list
    bist_runs: list
    events: list


def simulate(inputs, ops, timing, tiles_per_region=16, stuck_mask=0, axi_slack=48):
    """Runs the model over a list of per-cycle Inputs and a list of AxiOp.

    Each access takes effect axi_delay cycles after its last channel is presented, or
    EXACT_DELAY cycles after it where the case marks it exact. A read that is not tied to
    a write must give one answer over its whole window of axi_slack cycles, else the case
    depends on the design's own latency and the run is refused.
    """
    engine = Engine(timing, tiles_per_region, stuck_mask)
    effects = {}
    windows = {}
    answers = [None] * len(ops)

    for number, op in enumerate(ops):
        last = op.start + 2 * max(op.aw_delay, op.w_delay)
        at = last + (EXACT_DELAY if op.exact else timing.axi_delay)
        if op.kind in (WRITE, WRITE_READ, WRITE_THEN_READ):
            def write_effect(engine, cycle, op=op, number=number):
                bresp = engine.write(op.waddr, op.wdata, op.wstrb, cycle)
                answers[number] = [bresp, None, None, 0]
                if op.kind != WRITE:
                    rresp, rdata, rmask = engine.read(op.raddr, cycle)
                    answers[number][1:] = [rresp, rdata, rmask]
            effects.setdefault(at, []).append(write_effect)
        elif op.kind == READ:
            for cycle in range(op.start, op.start + axi_slack + 1):
                windows.setdefault(cycle, []).append(number)
            answers[number] = [None, set(), None, None]

    for cycle, cycle_inputs in enumerate(inputs):
        engine.step(cycle, cycle_inputs, effects.get(cycle, []))
        for number in windows.get(cycle, []):
            answers[number][1].add(engine.read(ops[number].raddr, cycle))

    responses = []
    for number, op in enumerate(ops):
        answer = answers[number]
        if op.kind == READ:
            if len(answer[1]) != 1:
                raise ValueError(f"read {number} at {op.start} of 0x{op.raddr:03x} is not "
                                 f"settled over its window: {sorted(answer[1])}")
            rresp, rdata, rmask = answer[1].pop()
            responses.append((None, rresp, rdata, rmask))
        elif op.kind in (AW_ONLY, READ_HELD):
            responses.append((None, None, None, 0))
        else:
            if answer is None:
                raise ValueError(f"access {number} at {op.start} falls after the last cycle")
            responses.append(tuple(answer))

    results = {}
    events = []
    for event in engine.events:
        words = event_results(event, tiles_per_region) if event.config is not None else []
        count = 0
        for index, word in enumerate(words):
            cycle = event.start + RESULT_CYCLE + index
            if event.abandoned is not None and cycle >= event.abandoned:
                break
            results[cycle] = word
            count += 1
        events.append((event.start, count))
    dont_care = [(cycle, 2) for cycle in engine.reset_falls]
    return Outcome(results, dont_care, responses, engine.bist_runs, events)
