from dataclasses import dataclass

from .crc import CCITT_POLY, crc16_bits

FRAME_BITS = 384
MARKER = 0xBC
CELLS = 48
ENERGY_BITS = 7
XING_BITS = 12
ADDRESS_BITS = 13
CELL_WORD_BITS = 20
ORBIT = 3564
XING_STEP = 32
OUT_LANES = 16
LANE_PAYLOAD_BITS = 352
CONTAINER_BITS = 5632

# input frame, wire positions
IN_XING = 8
IN_CELLS = 20
IN_RESERVED = 356
IN_CRC = 368

# output frame, wire positions
OUT_STATUS = 12
OUT_PAYLOAD = 16
OUT_CRC = 368

STATUS_BLANK = 0x8
STATUS_LANE_MASKED = 0x4
STATUS_CRC_ERROR = 0x2
STATUS_BANK = 0x1


def get_bits(value, position, width, total=FRAME_BITS):
    return (value >> (total - position - width)) & ((1 << width) - 1)


def put_bits(value, position, width, field, total=FRAME_BITS):
    shift = total - position - width
    mask = ((1 << width) - 1) << shift
    return (value & ~mask) | ((field << shift) & mask)


def next_xing(xing, events=1):
    return (xing + XING_STEP * events) % ORBIT


def build_input_frame(xing, energies, marker=MARKER, reserved=0, crc=None, poly=CCITT_POLY):
    if len(energies) != CELLS:
        raise ValueError("an input frame carries %d energies, got %d" % (CELLS, len(energies)))
    body = xing & 0xFFF
    for energy in energies:
        if not 0 <= energy < 1 << ENERGY_BITS:
            raise ValueError("energy %r out of range" % (energy,))
        body = (body << ENERGY_BITS) | energy
    body = (body << 12) | (reserved & 0xFFF)
    if crc is None:
        crc = crc16_bits(body, IN_CRC - IN_XING, poly)
    return (marker & 0xFF) << (FRAME_BITS - 8) | body << 16 | (crc & 0xFFFF)


@dataclass
class InputFrame:
    marker: int
    xing: int
    energies: list
    reserved: int
    crc: int
    crc_ok: bool

    @property
    def marker_ok(self):
        return self.marker == MARKER


def input_crc(frame, poly=CCITT_POLY):
    return crc16_bits(get_bits(frame, IN_XING, IN_CRC - IN_XING), IN_CRC - IN_XING, poly)


def parse_input_frame(frame, poly=CCITT_POLY):
    energies = [get_bits(frame, IN_CELLS + ENERGY_BITS * t, ENERGY_BITS) for t in range(CELLS)]
    crc = get_bits(frame, IN_CRC, 16)
    return InputFrame(marker=get_bits(frame, 0, 8), xing=get_bits(frame, IN_XING, XING_BITS),
                      energies=energies, reserved=get_bits(frame, IN_RESERVED, 12),
                      crc=crc, crc_ok=crc == input_crc(frame, poly))


def build_output_frame(xing, status, payload, poly=CCITT_POLY):
    head = ((xing & 0xFFF) << 4 | (status & 0xF)) << LANE_PAYLOAD_BITS | payload
    return head << 16 | crc16_bits(head, OUT_CRC, poly)


def cut_output_frame(frame, cut_bit, poly=CCITT_POLY):
    # a core datapath reset zeroes the payload from cut_bit to bit 367, and the frame goes out
    # with the complement of the CRC over the bits as sent
    if not OUT_PAYLOAD <= cut_bit < OUT_CRC:
        raise ValueError("a cut starts inside the payload (bits %d to %d), not at bit %d"
                         % (OUT_PAYLOAD, OUT_CRC - 1, cut_bit))
    head = (frame >> 16) >> (OUT_CRC - cut_bit) << (OUT_CRC - cut_bit)
    return head << 16 | (crc16_bits(head, OUT_CRC, poly) ^ 0xFFFF)


@dataclass
class OutputFrame:
    xing: int
    status: int
    payload: int
    crc: int
    crc_ok: bool
    cut: bool


def parse_output_frame(frame, poly=CCITT_POLY):
    head = frame >> 16
    crc = frame & 0xFFFF
    computed = crc16_bits(head, OUT_CRC, poly)
    return OutputFrame(xing=get_bits(frame, 0, XING_BITS), status=get_bits(frame, OUT_STATUS, 4),
                       payload=get_bits(frame, OUT_PAYLOAD, LANE_PAYLOAD_BITS),
                       crc=crc, crc_ok=crc == computed, cut=crc == computed ^ 0xFFFF)


def flip_bits(frame, positions, total=FRAME_BITS):
    for position in positions:
        frame ^= 1 << (total - 1 - position)
    return frame


def truncate_frame(frame, received_bits, idle=0, total=FRAME_BITS):
    # the receiver keeps sampling after the lane stops, so the rest of the window is the idle level
    tail = total - received_bits
    if tail <= 0:
        return frame
    fill = (1 << tail) - 1 if idle else 0
    return (frame >> tail) << tail | fill


def frame_hex(frame, total=FRAME_BITS):
    return "%0*x" % (total // 4, frame)


def parse_hex(text):
    return int(text.replace("_", ""), 16)
