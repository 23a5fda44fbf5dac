# Register file behaviour

OKAY = 0
ERROR = 1

ID_ADDRESS = 0x000
ID_VALUE = 0x42430108
STREAM_BASE = 0x100
STREAM_STRIDE = 0x40
STREAMS = 8

CTRL = 0x00
STATUS = 0x04
PIC_SIZE = 0x08
DPB_BASE = 0x0C
SLOT_STRIDE = 0x10
CHROMA_OFFSET = 0x14
LENMAP_OFFSET = 0x18
ROW_PAGES = 0x1C
HIT_COUNT = 0x20
MISS_COUNT = 0x24

CONFIG_MASKS = {
    PIC_SIZE: 0x03FF03FF,
    DPB_BASE: 0x0FFFFFFF,
    SLOT_STRIDE: 0x0FFFFFFF,
    CHROMA_OFFSET: 0x0FFFFFFF,
    LENMAP_OFFSET: 0x0FFFFFFF,
    ROW_PAGES: 0x000000FF,
}

STATUS_IDLE = 1 << 0
STATUS_ENABLED = 1 << 1
STATUS_FILL_ERR = 1 << 2
STATUS_CFG_ERR = 1 << 3

WORD = 2


class Stream:
    def __init__(self):
        self.enable = 0
        self.fill_err = 0
        self.cfg_err = 0
        self.config = {offset: 0 for offset in CONFIG_MASKS}
        self.hit_count = 0
        self.miss_count = 0
        self.idle = True


class RegisterFile:
    """Registers as seen at the AHB-Lite port, one access at a time.

    Only the clk domain holds state. The pipe's sts_idle is given with
    set_idle, and its status pulses with hit, miss and error.
    """

    def __init__(self, streams=STREAMS):
        self.count = streams
        self.core_in_reset = False
        self.streams = [Stream() for _ in range(streams)]

    # Resets
    def assert_core_reset(self):
        self.core_in_reset = True
        self.streams = [Stream() for _ in range(self.count)]

    def release_core_reset(self):
        self.core_in_reset = False

    def fabric_reset(self):
        """hresetn alone: only the bus side restarts, no register changes."""

    # Pipe status
    def set_idle(self, stream, idle):
        if not self.core_in_reset:
            self.streams[stream].idle = bool(idle)

    def hit(self, stream):
        if not self.core_in_reset:
            self.streams[stream].hit_count = (self.streams[stream].hit_count + 1) & 0xFFFFFFFF

    def miss(self, stream):
        if not self.core_in_reset:
            self.streams[stream].miss_count = (self.streams[stream].miss_count + 1) & 0xFFFFFFFF

    def error(self, stream):
        if not self.core_in_reset:
            self.streams[stream].fill_err = 1

    def enable(self, stream):
        return self.streams[stream].enable

    def config(self, stream, offset):
        return self.streams[stream].config[offset]

    # Decode
    def locate(self, address):
        if address % 4:
            raise ValueError("AHB-Lite word access must be aligned")
        if STREAM_BASE <= address < STREAM_BASE + STREAM_STRIDE * self.count:
            return divmod(address - STREAM_BASE, STREAM_STRIDE)
        return None, None

    def is_stream_register(self, offset):
        return offset is not None and offset <= MISS_COUNT

    # Accesses
    def read(self, address, size=WORD):
        """Return (response, data) of a read."""
        if size != WORD or self.core_in_reset:
            return ERROR, 0
        if address == ID_ADDRESS:
            return OKAY, ID_VALUE
        stream, offset = self.locate(address)
        if not self.is_stream_register(offset):
            return OKAY, 0
        state = self.streams[stream]
        if offset == CTRL:
            return OKAY, state.enable
        if offset == STATUS:
            value = (STATUS_IDLE if state.idle else 0)
            value |= STATUS_ENABLED if state.enable else 0
            value |= STATUS_FILL_ERR if state.fill_err else 0
            value |= STATUS_CFG_ERR if state.cfg_err else 0
            return OKAY, value
        if offset == HIT_COUNT:
            return OKAY, state.hit_count
        if offset == MISS_COUNT:
            return OKAY, state.miss_count
        return OKAY, state.config[offset]

    def write(self, address, value, size=WORD):
        """Return the response of a write."""
        if size != WORD or self.core_in_reset:
            return ERROR
        stream, offset = self.locate(address)
        if not self.is_stream_register(offset):
            return OKAY
        state = self.streams[stream]
        if offset == CTRL:
            state.enable = value & 1
            if state.enable:
                state.idle = False
        elif offset == STATUS:
            if value & STATUS_FILL_ERR:
                state.fill_err = 0
            if value & STATUS_CFG_ERR:
                state.cfg_err = 0
        elif offset in CONFIG_MASKS:
            if state.enable or not state.idle:
                state.cfg_err = 1
            else:
                state.config[offset] = value & CONFIG_MASKS[offset]
        return OKAY
