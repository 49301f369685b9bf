CCITT_POLY = 0x1021
CCITT_INIT = 0xFFFF


def _byte_table(poly):
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ poly) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


_TABLES = {}


def crc16_bits(value, nbits, poly=CCITT_POLY, init=CCITT_INIT):
    table = _TABLES.get(poly)
    if table is None:
        table = _TABLES[poly] = _byte_table(poly)
    crc = init
    whole = nbits - nbits % 8

    # whole bytes from the most significant end
    for shift in range(nbits - 8, nbits - whole - 1, -8):
        byte = (value >> shift) & 0xFF
        crc = ((crc << 8) & 0xFFFF) ^ table[(crc >> 8) ^ byte]

    # remaining bits one at a time
    for shift in range(nbits - whole - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> shift)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= poly
    return crc


def crc16_ccitt_false(value, nbits):
    return crc16_bits(value, nbits)


def crc16_bytes(data, poly=CCITT_POLY, init=CCITT_INIT):
    return crc16_bits(int.from_bytes(data, "big"), 8 * len(data), poly, init)
