# Karri-CMP register ring frames

FRAME_SLOTS = 72
SLOT_HOP = 1
SLOT_DONE = 5
SLOT_WRITE = 6
SLOT_ADDRESS = 7
SLOT_READ_STATUS = 21
SLOT_DATA = 23
SLOT_CHECK = 55
SLOT_STOP = 63
SLOT_STATUS = 70

CHECK_POLY = 0x07
CHECK_SEED = 0xFF
ARM_ZEROS = 64

STATUS_NONE = 0
STATUS_DONE = 1
STATUS_REFUSED = 2
STATUS_CORE_RESET = 3


def msb_first(value, width):
    return [(value >> (width - 1 - bit)) & 1 for bit in range(width)]


def crc_step(register, bit):
    feedback = ((register >> 7) & 1) ^ bit
    register = (register << 1) & 0xFF
    return register ^ CHECK_POLY if feedback else register


def crc(bits, register=CHECK_SEED):
    for bit in bits:
        register = crc_step(register, bit)
    return register


def checked_slots():
    return [SLOT_WRITE] + list(range(SLOT_ADDRESS, SLOT_ADDRESS + 8)) + list(range(SLOT_DATA, SLOT_STOP))


def make_frame(write, address, data=0, hop=0):
    """Slots of a frame as the host sends it."""
    frame = [0] * FRAME_SLOTS
    frame[0] = 1
    for bit in range(4):
        frame[SLOT_HOP + bit] = (hop >> bit) & 1
    frame[SLOT_WRITE] = int(bool(write))
    frame[SLOT_ADDRESS:SLOT_ADDRESS + 8] = msb_first(address, 8)
    frame[SLOT_DATA:SLOT_DATA + 32] = msb_first(data if write else 0, 32)
    message = [frame[SLOT_WRITE]] + frame[SLOT_ADDRESS:SLOT_ADDRESS + 8] + frame[SLOT_DATA:SLOT_DATA + 32]
    frame[SLOT_CHECK:SLOT_CHECK + 8] = msb_first(crc(message), 8)
    frame[SLOT_STOP] = 1
    return frame


def intact(frame):
    """What the executing node decides at the stop slot."""
    return crc(frame[slot] for slot in checked_slots()) == 0 and frame[SLOT_STOP] == 1


def longest_zero_run(frame):
    longest = run = 0
    for bit in frame[1:]:
        run = 0 if bit else run + 1
        longest = max(longest, run)
    return longest
