# =============================================================================
# sga_irq_model.py
# Interrupt registers at the hclk edge
# =============================================================================

FRAME_DONE = 0x01
SCORE_FRAMING = 0x02
WEIGHT_FRAMING = 0x04
FRAME_DROPPED = 0x08
CONFIG_DONE = 0x10
EVENTS = 0x0F

REVISION_NO_DONE = 0x01


class IrqRegisters:
    """IRQ_STATUS, IRQ_ENABLE and irq, advanced one hclk edge at a time.

    Each call of edge() is one rising edge. Its inputs are the values that
    act at that edge: CONFIG_BUSY in the cycle that the edge ends, the
    write-one-to-clear mask and the IRQ_ENABLE word of writes whose register
    update falls on this edge (edge A + 2 of the write), the events 3:0 that
    the status crossing delivers, and the fabric reset's logic stage.
    """

    def __init__(self, revision=0x11):
        self.revision = revision
        self.bits = EVENTS if revision == REVISION_NO_DONE else EVENTS | CONFIG_DONE
        self.status = 0
        self.enable = 0
        self.irq = 0
        self.busy_before = 1

    def edge(self, busy, clear=0, enable=None, events=0, reset=False):
        if reset:
            self.status = 0
            self.enable = 0
            self.irq = 0
            self.busy_before = 1
            return self.status, self.irq

        # irq takes the registers as they were before this edge
        irq = int(bool(self.status & self.enable))

        # A fall of CONFIG_BUSY seen at this edge sets CONFIG_DONE, and a set
        # wins over a clear of the same bit
        done = CONFIG_DONE if (self.busy_before and not busy) else 0
        sets = (events & EVENTS) | done
        self.status = ((self.status & ~clear) | sets) & self.bits
        if enable is not None:
            self.enable = enable & self.bits
        self.busy_before = int(bool(busy))
        self.irq = irq
        return self.status, self.irq


def run(registers, steps):
    """Applies a list of edge() keyword sets and returns (status, irq) after each."""
    return [registers.edge(**step) for step in steps]
