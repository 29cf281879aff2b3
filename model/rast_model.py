# Homburg-RAST reference model

WINDOW_ROWS = 2
SUBPIXEL = 8
WINDOW_COLS = 64
TILES = 8
GROUPS = 4
DOSE_ENTRIES = SUBPIXEL * SUBPIXEL + 1

KIND_IDLE = 0
KIND_FIGURE = 1
KIND_CONFIG = 2
KIND_CLOSE = 3

ADDR_MODE = 0x00
ADDR_ORIGIN = 0x01
ADDR_DOSE_FIRST = 0x02
ADDR_DOSE_LAST = 0x06

MODE_OR = 0
MODE_XOR = 1
MODE_FIGURE = 2

FULL_ROW = (1 << WINDOW_COLS) - 1


def reset_dose():
    return [(15 * n + 32) >> 6 for n in range(DOSE_ENTRIES)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# Packet builders

def figure(y0, height, xl, xr, dxl=0, dxr=0, close=0, combine=0, reserved=0):
    word = KIND_FIGURE << 126
    word |= (close & 1) << 125
    word |= (combine & 1) << 124
    word |= (y0 & 0xFFFF) << 108
    word |= (height & 0xFF) << 100
    word |= (xl & 0xFFFFFF) << 76
    word |= (xr & 0xFFFFFF) << 52
    word |= (dxl & 0xFFFF) << 36
    word |= (dxr & 0xFFFF) << 20
    word |= reserved & 0xFFFFF
    return word


def config(address, data, mask=0xFF, reserved=0):
    word = KIND_CONFIG << 126
    word |= (mask & 0xFF) << 118
    word |= (address & 0x3F) << 112
    word |= (reserved & ((1 << 48) - 1)) << 64
    word |= data & ((1 << 64) - 1)
    return word


def bare_close(reserved=0):
    return (KIND_CLOSE << 126) | (reserved & ((1 << 126) - 1))


def idle(reserved=0):
    return reserved & ((1 << 126) - 1)


def origin_data(x, y):
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def dose_writes(table, mask=0xFF):
    """Build the five DOSE writes of a table"""
    packets = []
    for block in range(5):
        data = 0
        for i in range(16):
            n = 16 * block + i
            if n < DOSE_ENTRIES:
                data |= (table[n] & 0xF) << (4 * i)
        packets.append(config(ADDR_DOSE_FIRST + block, data, mask))
    return packets


class Figure:
    def __init__(self, word):
        self.close = field(word, 125, 125)
        self.combine = field(word, 124, 124)
        self.y0 = field(word, 123, 108)
        self.height = field(word, 107, 100)
        self.xl = field(word, 99, 76)
        self.xr = field(word, 75, 52)
        self.dxl = signed16(field(word, 51, 36))
        self.dxr = signed16(field(word, 35, 20))


def edge_column(x):
    """First column whose centre is at or right of x (x in 1/256 subpixel)."""
    return min(max((x + 127) // 256, 0), WINDOW_COLS)


class Tile:
    def __init__(self, window_rows=WINDOW_ROWS):
        self.subrows = SUBPIXEL * window_rows
        self.window_rows = window_rows
        self.mode = MODE_FIGURE
        self.oy = 0
        self.wx = 0
        self.dose = reset_dose()
        self.front = [0] * self.subrows

    def mask(self, fig):
        rows = [0] * self.subrows
        for k in range(self.subrows):
            r = self.oy + k
            if not (fig.y0 <= r < fig.y0 + fig.height):
                continue
            step = r - fig.y0
            left = edge_column(fig.xl + fig.dxl * step - 256 * self.wx)
            right = edge_column(fig.xr + fig.dxr * step - 256 * self.wx)
            if right > left:
                rows[k] = ((1 << right) - 1) & ~((1 << left) - 1)
        return rows

    def combine_is_xor(self, fig):
        if self.mode == MODE_XOR:
            return True
        if self.mode == MODE_OR:
            return False
        return fig.combine == 1

    def draw(self, fig):
        rows = self.mask(fig)
        use_xor = self.combine_is_xor(fig)
        for k in range(self.subrows):
            if use_xor:
                self.front[k] ^= rows[k]
            else:
                self.front[k] |= rows[k]

    def close(self):
        """Close the window and return its gray beats, one int per group"""
        window = self.front
        self.front = [0] * self.subrows
        self.wx = (self.wx + WINDOW_COLS) & 0xFFFF
        gray = {}
        for p in range(self.window_rows):
            for j in range(8):
                count = 0
                for s in range(SUBPIXEL):
                    count += bin((window[8 * p + s] >> (8 * j)) & 0xFF).count("1")
                gray[(p, j)] = self.dose[count]
        beats = []
        for b in range(GROUPS):
            beat = 0
            for i in range(2 * self.window_rows):
                p, h = divmod(i, 2)
                beat |= gray[(p, 4 * h + b)] << (4 * i)
            beats.append(beat)
        return beats

    def write(self, address, data):
        if address == ADDR_MODE:
            self.mode = data & 0x3
        elif address == ADDR_ORIGIN:
            self.wx = data & 0xFFFF
            self.oy = (data >> 16) & 0xFFFF
        elif ADDR_DOSE_FIRST <= address <= ADDR_DOSE_LAST:
            block = address - ADDR_DOSE_FIRST
            for i in range(16):
                n = 16 * block + i
                if n < DOSE_ENTRIES:
                    self.dose[n] = (data >> (4 * i)) & 0xF


class Die:
    """Eight tiles, each clipping every figure itself"""

    def __init__(self, window_rows=WINDOW_ROWS):
        self.window_rows = window_rows
        self.subrows = SUBPIXEL * window_rows
        self.tile_bits = 8 * window_rows
        self.tiles = [Tile(window_rows) for _ in range(TILES)]
        self.windows = 0

    def bins(self, fig):
        """Bin a figure to the tiles that draw it"""
        if fig.height == 0:
            return []
        return [t for t, tile in enumerate(self.tiles)
                if fig.y0 < tile.oy + self.subrows and tile.oy < fig.y0 + fig.height]

    def close(self):
        tile_beats = [tile.close() for tile in self.tiles]
        beats = []
        for b in range(GROUPS):
            data = 0
            for t in range(TILES):
                data |= tile_beats[t][b] << (self.tile_bits * t)
            beats.append((data, b == GROUPS - 1))
        self.windows += 1
        return beats

    def packet(self, word):
        """Apply one packet and return the beats (data, last) it releases"""
        kind = field(word, 127, 126)
        if kind == KIND_FIGURE:
            fig = Figure(word)
            for t in self.bins(fig):
                self.tiles[t].draw(fig)
            if fig.close:
                return self.close()
        elif kind == KIND_CONFIG:
            mask = field(word, 125, 118)
            address = field(word, 117, 112)
            data = field(word, 63, 0)
            for t, tile in enumerate(self.tiles):
                if address == ADDR_MODE or (mask >> t) & 1:
                    tile.write(address, data)
        elif kind == KIND_CLOSE:
            return self.close()
        return []

    def run(self, words):
        beats = []
        for word in words:
            beats.extend(self.packet(word))
        return beats
