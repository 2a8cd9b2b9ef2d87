from dataclasses import dataclass

# cycles of a core reset until the rate control is reset, and until the bench counts on it
CORE_RESET_DELAY = 6
CORE_RESET_SETTLE = 9


class PeakRegister:
    """PEAK_FULLNESS: the highest F_m recorded since the last clear by rst_n or by a write."""

    def __init__(self):
        self.value = 0

    def record(self, fullness):
        self.value = max(self.value, fullness)

    def write(self, data, strobe):
        # neither the data nor the strobes are decoded
        self.value = 0

    def core_reset(self):
        self.value = 0

    def register_reset(self):
        pass

    def read(self):
        return self.value


def transaction_edges(taken, read, write, rready_delay=0):
    """clk edges at which the register block samples a read and clears on a write, for a read and a
    write whose handshakes end at clk_reg edge `taken`, in functional mode."""
    sampled = cleared = None
    edge = taken
    if read:
        sampled = edge + 2
        edge = sampled + 2 * (1 + rready_delay)
    if write:
        cleared = edge + 2
    return sampled, cleared


def clear_edges(cleared, test_mode=False):
    """clk edges at which the rate control sees a clear whose bvalid rises at edge `cleared`."""
    return {cleared} if test_mode else {cleared - 1, cleared}


def edge_values(records, clears, resets, reads, test_mode=False, register=PeakRegister):
    """Values of reads from the clk edges of the recordings (edge, fullness), of the clears (edges at
    which bvalid rises), of the core resets (first edge with rst_n low) and of the reads (edges at
    which rvalid rises). A read takes the value from before the updates on its own edge."""
    peak = register()
    clearing = set()
    for cleared in clears:
        clearing |= clear_edges(cleared, test_mode)
    resetting = {reset + CORE_RESET_DELAY for reset in resets}
    recorded = {}
    for edge, fullness in records:
        recorded.setdefault(edge, []).append(fullness)
    values = {}
    for edge in sorted(set(recorded) | clearing | resetting | set(reads)):
        if edge in reads:
            values[edge] = peak.read()
        if edge in resetting:
            peak.core_reset()
        elif edge in clearing:
            peak.write(0, 0)
        else:
            for fullness in recorded.get(edge, []):
                peak.record(fullness)
    return [values[edge] for edge in reads]


@dataclass
class PortBlock:
    fullness: int
    last_pair: int
    first_out: int


def allowed_values(blocks, clears, resets, sampled):
    """Values that a read sampled at clk edge `sampled` may return, judged from the ports alone.

    A block is recorded after the edge that accepts its last pair and before the edge that transfers
    the word holding its first bit. It surely counts when its last pair came after the last clear and
    its first word before the read, it surely doesn't when its first word came by the clear, when
    its last pair came with or after the read, or before a core reset, and otherwise it may count.
    """
    reset_at = max((reset for reset in resets if reset <= sampled), default=None)
    if reset_at is not None and sampled < reset_at + CORE_RESET_SETTLE:
        raise ValueError("read sampled %d cycles into a core reset" % (sampled - reset_at))
    clear_at = max((cleared for cleared in clears if cleared < sampled), default=None)
    surely = []
    free = []
    for block in blocks:
        if reset_at is not None and block.last_pair < reset_at:
            continue
        if clear_at is not None and block.first_out <= clear_at:
            continue
        if block.last_pair >= sampled:
            continue
        if (clear_at is None or block.last_pair > clear_at) and block.first_out <= sampled:
            surely.append(block.fullness)
        else:
            free.append(block.fullness)
    least = max(surely, default=0)
    return {least} | {fullness for fullness in free if fullness > least}
