NUM_TAGS = 80
TAG_BITS = (NUM_TAGS - 1).bit_length()
LINKS = 8
QUEUES = 10

TAG_LIMIT = 0
LIVE_COUNT = 1
RECOVERIES = 2
REPLACED = 3
MISPREDICTS_DROPPED = 4
REPORTS_NOT_LIVE = 5
WRITES_DROPPED = 6
REQUESTS_REFUSED = 7
COUNTER_CLEAR = 8

COUNTERS = range(RECOVERIES, REQUESTS_REFUSED + 1)
ALL_TAGS = (1 << NUM_TAGS) - 1
LIMIT_MASK = 0x7F


def older(rob_a, rob_b):
    """True when ROB position rob_a is older than rob_b."""
    wrap_a, index_a = rob_a >> 9, rob_a & 0x1FF
    wrap_b, index_b = rob_b >> 9, rob_b & 0x1FF
    if wrap_a == wrap_b:
        return index_a < index_b
    return index_a > index_b


def lowest(mask):
    return (mask & -mask).bit_length() - 1


class Report:
    __slots__ = ("tag", "rob", "mispredict", "target", "link", "cycle")

    def __init__(self, tag, rob, mispredict, target, link=0, cycle=0):
        self.tag = tag
        self.rob = rob
        self.mispredict = mispredict
        self.target = target
        self.link = link
        self.cycle = cycle


class Inputs:
    """Core-side pins in one cycle. reports holds one Report or None per link."""

    def __init__(self, reports=None, take=False, snap_map=0, snap_flptr=0):
        self.reports = reports if reports is not None else [None] * LINKS
        self.take = take
        self.snap_map = snap_map
        self.snap_flptr = snap_flptr


class Outputs:
    __slots__ = ("kill_valid", "kill_mask", "clear_valid", "clear_mask",
                 "rename_clear_valid", "rename_clear_mask",
                 "grant_valid", "grant_tag", "restore_valid", "restore_tag",
                 "restore_map", "restore_flptr", "restore_target")

    def __init__(self):
        self.kill_valid = False
        self.kill_mask = 0
        self.clear_valid = False
        self.clear_mask = 0
        self.rename_clear_valid = False
        self.rename_clear_mask = 0
        self.grant_valid = False
        self.grant_tag = 0
        self.restore_valid = False
        self.restore_tag = 0
        self.restore_map = 0
        self.restore_flptr = 0
        self.restore_target = 0

    def copy(self):
        other = Outputs()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other


class Events:
    """What happened in one step, for the case generator and its checks."""

    def __init__(self):
        self.accepted = 0
        self.not_live = 0
        self.selection = None       # "start", "replace" or "drop"
        self.candidate = None       # Report of the candidate in the selection cycle
        self.kill_vector = None     # loaded at the end of this cycle
        self.freed = 0
        self.released = 0
        self.take_tag = None
        self.refused = False
        self.write_dropped = False
        self.csr_value = None


class BruModel:
    """pheasant_bru at NUM_TAGS tags, one core_clk cycle per step().

    The register port is modelled at its core side only, because the core
    cycle of each access is set by the clock crossing, which the case
    generator works out.
    """

    def __init__(self):
        self.out = Outputs()
        # checkpoint contents are never reset
        self.bank_map = [0] * NUM_TAGS
        self.bank_flptr = [0] * NUM_TAGS
        self.take_order = [0] * NUM_TAGS
        self.take_count = 0
        self.cycle = 0
        self.reset()

    # state of a core reset; the banks and free-list pointers keep their contents
    def reset(self):
        self.free = ALL_TAGS
        self.live = 0
        # tags cleared at the end of each of the last three cycles, newest first
        self.clearing = [0, 0, 0]
        self.quarantine = 0
        self.tag_limit = NUM_TAGS
        self.counters = {address: 0 for address in COUNTERS}
        self.links = [None] * LINKS
        self.clear_pending = 0
        self.candidate = None
        self.recovery = None
        self.since_selection = None
        self.selection_take = None
        self.kill_stage = None
        self.restore_stage = None
        self.snapshot = None
        self.out = Outputs()

    def in_progress(self):
        return self.since_selection is not None and 1 <= self.since_selection <= 8

    def register_value(self, address):
        if address == TAG_LIMIT:
            return self.tag_limit
        if address == LIVE_COUNT:
            return bin(self.live).count("1")
        if address in self.counters:
            return self.counters[address]
        return 0

    def live_next(self):
        """Live set of the next cycle, not counting a take in this one."""
        kill = self._kill_vector() if self.since_selection == 1 else 0
        freed = self.clear_pending & self.live & ~kill
        return self.live & ~freed & ~kill

    def _kill_vector(self):
        tag = self.recovery.tag
        younger = 0
        live = self.live
        while live:
            other = lowest(live)
            live &= live - 1
            if self.take_order[other] > self.take_order[tag]:
                younger |= 1 << other
        kill = (1 << tag) | younger
        if self.selection_take is not None:
            kill |= 1 << self.selection_take
        return kill & self.live

    def _oldest(self, mispredicts):
        winner = None
        for report in mispredicts:
            beaten = False
            for other in mispredicts:
                if other is report:
                    continue
                if older(other.rob, report.rob):
                    beaten = True
                if other.rob == report.rob and other.link < report.link:
                    beaten = True
            if not beaten:
                if winner is not None:
                    raise ValueError("ROB positions of one cycle are not ordered")
                winner = report
        if mispredicts and winner is None:
            raise ValueError("ROB positions of one cycle are not ordered")
        return winner

    def step(self, inputs, in_reset=False, csr=None):
        """Advance one cycle. csr is (write, address, data) for an access in this cycle."""
        events = Events()
        self.cycle += 1
        if in_reset:
            self.reset()
            if csr is not None:
                raise ValueError("register access during a core reset")
            return events

        # reports registered last cycle are checked against the live set
        clear_next = 0
        mispredicts = []
        for report in self.links:
            if report is None:
                continue
            if self.live >> report.tag & 1:
                events.accepted += 1
                if report.mispredict:
                    mispredicts.append(report)
                else:
                    clear_next |= 1 << report.tag
            else:
                events.not_live += 1
        candidate_next = self._oldest(mispredicts)

        # recovery read, one cycle after the selection
        kill = 0
        restore_read = None
        if self.since_selection == 1:
            kill = self._kill_vector()
            events.kill_vector = kill
            tag = self.recovery.tag
            restore_read = (tag, self.bank_map[tag], self.bank_flptr[tag],
                            self.recovery.target)
            if self.snapshot is not None:
                events.write_dropped = True
                self.snapshot = None
        if self.snapshot is not None:
            tag, snap_map, snap_flptr = self.snapshot
            self.bank_map[tag] = snap_map
            self.bank_flptr[tag] = snap_flptr

        # clears of correct reports accepted last cycle
        freed = self.clear_pending & self.live & ~kill
        events.freed = freed

        # candidate against the recovery in progress
        selection = None
        if self.candidate is not None:
            if not self.in_progress():
                selection = "start"
            elif older(self.candidate.rob, self.recovery.rob):
                selection = "replace"
            else:
                selection = "drop"
            events.selection = selection
            events.candidate = self.candidate
        selected = selection in ("start", "replace")

        # take of the offer presented in this cycle
        take_tag = None
        if inputs.take:
            if self.out.grant_valid:
                take_tag = self.out.grant_tag
            else:
                events.refused = True
        events.take_tag = take_tag

        # next offer
        if selected or self.since_selection in (1, 2):
            offer = None
        else:
            limit = min(self.tag_limit, NUM_TAGS)
            choice = self.free & ((1 << limit) - 1)
            if self.out.grant_valid:
                choice &= ~(1 << self.out.grant_tag)
            offer = lowest(choice) if choice else None

        release = self.since_selection == 9

        # register port access in this cycle
        counter_clear = False
        tag_limit_next = self.tag_limit
        if csr is not None:
            write, address, data = csr
            value = self.register_value(address)
            if write:
                if address == TAG_LIMIT:
                    tag_limit_next = data & LIMIT_MASK
                    value = tag_limit_next
                elif address == COUNTER_CLEAR:
                    counter_clear = bool(data & 1)
            events.csr_value = value

        # counters
        increments = {
            RECOVERIES: int(selected),
            REPLACED: int(selection == "replace"),
            MISPREDICTS_DROPPED: int(selection == "drop"),
            REPORTS_NOT_LIVE: events.not_live,
            WRITES_DROPPED: int(events.write_dropped),
            REQUESTS_REFUSED: int(events.refused),
        }
        for address in COUNTERS:
            if counter_clear:
                self.counters[address] = 0
            else:
                self.counters[address] = (self.counters[address] + increments[address]) & 0xFFFFFFFF
        self.tag_limit = tag_limit_next

        # tag sets
        take_bit = 0 if take_tag is None else 1 << take_tag
        released = self.quarantine if release else 0
        events.released = released
        self.free = (self.free & ~take_bit) | self.clearing[-1] | released
        self.live = (self.live | take_bit) & ~freed & ~kill
        self.quarantine = (self.quarantine & ~released) | kill
        presented = freed | self.clearing[0] | self.clearing[1] | self.clearing[2]
        self.clearing = [freed] + self.clearing[:-1]
        if take_tag is not None:
            self.take_count += 1
            self.take_order[take_tag] = self.take_count
        assert self.free & self.live == 0
        assert self.free & self.quarantine == 0
        assert self.live & self.quarantine == 0
        clearing = self.clearing[0] | self.clearing[1] | self.clearing[2]
        assert clearing & (self.free | self.live | self.quarantine) == 0
        assert self.free | self.live | self.quarantine | clearing == ALL_TAGS

        # pipeline registers
        self.snapshot = None if take_tag is None else (take_tag, inputs.snap_map, inputs.snap_flptr)
        self.selection_take = take_tag if selected else None
        if selected:
            self.recovery = self.candidate
            self.since_selection = 1
        elif self.since_selection is not None:
            self.since_selection = min(self.since_selection + 1, 16)
        self.candidate = candidate_next
        self.clear_pending = clear_next
        self.links = list(inputs.reports)

        # outputs presented in the next cycle
        out = self.out.copy()
        out.kill_valid = self.kill_stage is not None
        out.kill_mask = self.kill_stage or 0
        out.clear_mask = presented
        out.clear_valid = presented != 0
        out.rename_clear_mask = freed
        out.rename_clear_valid = freed != 0
        out.grant_valid = offer is not None
        out.grant_tag = offer or 0
        out.restore_valid = self.restore_stage is not None
        if self.restore_stage is not None:
            (out.restore_tag, out.restore_map, out.restore_flptr,
             out.restore_target) = self.restore_stage
        self.kill_stage = kill if restore_read is not None else None
        self.restore_stage = restore_read
        self.out = out
        return events
