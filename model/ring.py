# ----------------------------------------------------------------------
# ring.py    Register ring frames, hops and status
# ----------------------------------------------------------------------

from dataclasses import dataclass

STOPS       = 5
FRAME_BYTES = 10

NOP        = 0
REG_READ   = 1
REG_WRITE  = 2
NODE_WRITE = 3

NONE      = 0
DONE      = 1
BUSY      = 2
NOT_READY = 3
ERROR     = 4


@dataclass
class Frame:
    hop:       int
    opcode:    int
    address:   int = 0
    data:      int = 0
    broadcast: int = 0
    tag:       int = 0
    status:    int = 0

    def command_byte(self):
        return (self.broadcast & 1) << 7 | (self.tag & 1) << 6 | (self.opcode & 0xF)

    def to_bytes(self):
        data = [(self.data >> (8 * (4 - i))) & 0xFF for i in range(5)]
        return ([self.hop & 0xFF, self.command_byte(),
                 self.address >> 8 & 0xFF, self.address & 0xFF]
                + data + [self.status & 0xFF])

    @staticmethod
    def from_bytes(values):
        data = 0
        for value in values[4:9]:
            data = data << 8 | value
        return Frame(hop=values[0],
                     opcode=values[1] & 0xF,
                     address=values[2] << 8 | values[3],
                     data=data,
                     broadcast=values[1] >> 7 & 1,
                     tag=values[1] >> 6 & 1,
                     status=values[9])


def node_write_frame(level, address, fields, tag, hop=0, broadcast=1):
    return Frame(hop=hop, opcode=NODE_WRITE, address=(level & 0xF) << 8 | (address & 0xFF),
                 data=fields & ((1 << 27) - 1), broadcast=broadcast, tag=tag)


def acting_stops(frame):
    """Stops that act on a frame sent into the ring."""
    if frame.opcode == NOP:
        return []
    if frame.broadcast:
        return list(range(1, STOPS))
    if frame.hop < STOPS:
        return [frame.hop]
    return []


def combine_status(status, code):
    return max(status, code)


def hop_out(hop):
    return (hop - STOPS) & 0xFF


def pass_ring(frame, answer):
    """Frame as it leaves the ring, given answer(stop, frame) -> (code, data)."""
    out = Frame(**frame.__dict__)
    for stop in acting_stops(frame):
        code, data = answer(stop, frame)
        out.status = combine_status(out.status, code)
        if data is not None:
            out.data = data
    out.hop = hop_out(frame.hop)
    return out
