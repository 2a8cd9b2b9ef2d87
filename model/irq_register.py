from dataclasses import dataclass

BITS = 4
MASK = (1 << BITS) - 1
PAIRS_DROPPED = 3


class IrqRegister:
    """IRQ_ENABLE, IRQ_STATUS and reg_irq, stepped once per clk_reg edge."""

    def __init__(self):
        self.enable = 0
        self.status = 0
        self.irq = 0

    def edge(self, sets=0, clear=None, enable=None, read=False, reset=False):
        """One clk_reg edge. `sets` holds the status bits that events set on it, `clear` and `enable` are
        writes to IRQ_STATUS and IRQ_ENABLE as (data, strobe), and `reset` is the register reset as the
        flops see it. A read takes IRQ_STATUS from before the edge and is returned."""
        value = self.status if read else None
        if reset:
            self.enable = 0
            self.status = 0
            self.irq = 0
            return value
        self.irq = int((self.status & self.enable) != 0)
        self.status = self.update(self.status, sets, self.cleared(clear))
        if enable is not None and enable[1] & 1:
            self.enable = enable[0] & MASK
        return value

    def cleared(self, clear):
        if clear is None:
            return 0
        data, strobe = clear
        return data & MASK if strobe & 1 else 0

    def update(self, status, sets, cleared):
        # a set wins over a clear on the same edge
        return ((status & ~cleared) | sets) & MASK

    def read_enable(self):
        return self.enable


@dataclass
class DroppedPair:
    first: int
    last: int
    maybe: bool = False


def counting_edges(accepted, on_edge, test_mode=False):
    """clk edges at which a pair accepted at clk edge `accepted` is counted, in the simulator and in a
    timed netlist. `on_edge` tells whether a clk_reg edge falls on the accepting edge."""
    if test_mode:
        return accepted + 3, accepted + 3
    if on_edge:
        return accepted + 4, accepted + 4
    return accepted + 3, accepted + 5


def allowed_bits(pairs, clears, resets, sampled):
    """Values of pairs_dropped that a read sampled at clk edge `sampled` may return, judged at the ports.

    `clears` holds the edges at which a clearing write's bvalid rises, `resets` the register resets as
    (release, first edge with a ready output high). A pair counts when it is counted at or after the last
    clear and the register reset and before the read. It is free when its counting edge may lie on either
    side of one of these edges, or when it was taken in a core reset.
    """
    clear_at = max((edge for edge in clears if edge < sampled), default=-1)
    release, ready = max((reset for reset in resets if reset[0] < sampled), default=(-1, -1))
    earliest = max(clear_at, release)
    latest = max(clear_at, ready)
    counts = False
    free = False
    for pair in pairs:
        if pair.last < earliest or pair.first >= sampled:
            continue
        if not pair.maybe and pair.first >= latest and pair.last < sampled:
            counts = True
        else:
            free = True
    if counts:
        return {1}
    return {0, 1} if free else {0}
