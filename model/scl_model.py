"""Reference model of the Himalia-SCL site classifier: flag words, histograms,
thresholds and counters from a camera beat stream and the tables loaded over AHB."""

from collections import namedtuple

ROWS = 16
COLS = 16
SITES = ROWS * COLS
GRID = 65
BINS = 16
MAX_IMAGE = 96

ERASURE_ONLY = 0b0010

REG_ID = 0x00
REG_CTRL = 0x04
REG_GRID = 0x08
REG_PIXEL = 0x0C
REG_HIST_BASE = 0x10
REG_HIST_SHIFT = 0x14
REG_HIST_CLEAR = 0x18
REG_VALLEY_MIN = 0x1C
REG_STATUS = 0x20
REG_IMAGE_COUNT = 0x24
REG_CLOSED_COUNT = 0x28
REG_NOFIRST_COUNT = 0x2C
REG_DROP_COUNT = 0x30

WEIGHT_BASE = 0x2000
SITE_TABLE_BASE = 0x4000
HIST_BASE_ADDR = 0x8000

ID_VALUE = 0x53434C01
COUNTER_MAX = 0xFFFF
COUNTERS = (REG_IMAGE_COUNT, REG_CLOSED_COUNT, REG_NOFIRST_COUNT, REG_DROP_COUNT)

Beat = namedtuple("Beat", "data sof eol image gap", defaults=(False, False, 0, 0))
FlagWord = namedtuple("FlagWord", "number image row data")
ImageResult = namedtuple(
    "ImageResult", "number image closed nofirst decided scores raw_available")


# Pixel path

def condition_pixel(pixel, dark_offset, pixel_shift):
    return min(255, max(0, pixel - dark_offset) >> pixel_shift)


def pack_beat(pixels):
    word = 0
    for lane, pixel in enumerate(pixels):
        word |= (pixel & 0xFFFF) << (16 * lane)
    return word


def unpack_beat(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]


def image_beats(rows, image, gap=0):
    """Beats of one whole image given as rows of 16-bit pixels."""
    beats = []
    for y, row in enumerate(rows):
        if len(row) % 4:
            raise ValueError("row width is not a multiple of four")
        words = len(row) // 4
        for k in range(words):
            beats.append(Beat(
                data=pack_beat(row[4 * k:4 * k + 4]),
                sof=(y == 0 and k == 0),
                eol=(k == words - 1),
                image=image if (y == 0 and k == 0) else 0,
                gap=gap if (y == 0 and k == 0) else 0))
    return beats


# Scores

def site_weights(weight_words, site):
    data = []
    for k in range(8):
        word = weight_words[8 * site + k]
        data.extend((word >> (8 * b)) & 0xFF for b in range(4))
    return data[:25], data[25:29]


def raw_score(grid, weights, r, c):
    total = 0
    for j in range(5):
        for i in range(5):
            total += weights[5 * j + i] * grid[4 * r + i][4 * c + j]
    return total


def corrected_score(raw, leak, r, c):
    def neighbour(rr, cc):
        if 0 <= rr < ROWS and 0 <= cc < COLS:
            return raw[rr][cc]
        return 0

    north, east, south, west = leak
    leakage = (north * neighbour(r - 1, c) + east * neighbour(r, c + 1)
               + south * neighbour(r + 1, c) + west * neighbour(r, c - 1)) >> 8
    return max(0, raw[r][c] - leakage)


# Site table and flags

def site_fields(word):
    return word & 0xFFFFFF, (word >> 24) & 0x7F, (word >> 31) & 1


def site_word(threshold, guard, enable):
    return (threshold & 0xFFFFFF) | ((guard & 0x7F) << 24) | ((enable & 1) << 31)


def occupied_erasure(score, word):
    threshold, guard, _ = site_fields(word)
    half_width = 512 * guard
    occupied = score >= threshold
    erasure = threshold - half_width <= score < threshold + half_width
    return int(occupied), int(erasure)


# Histograms and valley search

def hist_bin(score, hist_base, hist_shift):
    if score < hist_base:
        return 0
    return min(BINS - 1, (score - hist_base) >> hist_shift)


def _highest(bins, first, last):
    best = first
    for b in range(first, last):
        if bins[b] > bins[best]:
            best = b
    return best


def _lowest(bins, first, last):
    best = first
    for b in range(first, last):
        if bins[b] < bins[best]:
            best = b
    return best


def valley_threshold(bins, threshold, hist_base, hist_shift, valley_min):
    """New threshold for one site, or None when the site is left unchanged."""
    t = hist_bin(threshold, hist_base, hist_shift)
    if t == 0:
        return None
    lower = _highest(bins, 0, t)
    upper = _highest(bins, t, BINS)
    if bins[lower] < valley_min or bins[upper] < valley_min:
        return None
    if upper - lower < 2:
        return None
    valley = _lowest(bins, lower + 1, upper)
    return min(0xFFFFFF, hist_base + (valley << hist_shift))


def fixed_halves_threshold(bins, threshold, hist_base, hist_shift, valley_min):
    """Search with its peaks taken from the fixed halves, bins 0-7 and 8-15.
    Only used to show that the drift vectors tell it apart from the real one."""
    lower = _highest(bins, 0, 8)
    upper = _highest(bins, 8, BINS)
    if bins[lower] < valley_min or bins[upper] < valley_min:
        return None
    if upper - lower < 2:
        return None
    valley = _lowest(bins, lower + 1, upper)
    return min(0xFFFFFF, hist_base + (valley << hist_shift))


class SiteClassifier:
    """Block state as seen through the ports: tables, registers, histograms,
    the first-image register and the counters."""

    def __init__(self):
        self.weights = [0] * (SITES * 8)
        self.site_table = [0] * SITES
        self.hist = [[0] * BINS for _ in range(SITES)]
        self.halve_pending = [False] * SITES
        self.first_bits = [0] * SITES
        self.image_number = 0
        self.unspecified = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.valley_enable = 0
        self.grid_x = 0
        self.grid_y = 0
        self.dark_offset = 0
        self.pixel_shift = 0
        self.hist_base = 0
        self.hist_shift = 0
        self.valley_min = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.first_valid = False

    def camera_reset(self):
        self.first_valid = False

    # Histograms

    def clear_histograms(self):
        self.hist = [[0] * BINS for _ in range(SITES)]
        self.halve_pending = [False] * SITES

    def hist_update(self, site, score):
        bins = self.hist[site]
        if self.halve_pending[site]:
            for b in range(BINS):
                bins[b] >>= 1
            self.halve_pending[site] = False
        b = hist_bin(score, self.hist_base, self.hist_shift)
        if bins[b] == 255:
            self.halve_pending[site] = True
        else:
            bins[b] += 1

    def hist_word(self, site, k):
        bins = self.hist[site]
        return sum(bins[4 * k + b] << (8 * b) for b in range(4))

    # Valley search

    def valley_pass(self):
        changed = []
        for site in range(SITES):
            word = self.site_table[site]
            threshold = word & 0xFFFFFF
            new = valley_threshold(self.hist[site], threshold, self.hist_base,
                                   self.hist_shift, self.valley_min)
            if new is not None and new != threshold:
                self.site_table[site] = (word & 0xFF000000) | new
                changed.append(site)
        return changed

    def valley_settle(self, limit=16):
        """Passes until nothing moves, and the number of passes that moved."""
        for passes in range(limit):
            if not self.valley_pass():
                return passes
        raise RuntimeError("valley search does not settle")

    # Counters

    def count(self, address):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)

    # AHB

    def ahb_write(self, address, data):
        """Returns True for OKAY, False for ERROR."""
        data &= 0xFFFFFFFF
        if address & 3:
            return False
        if WEIGHT_BASE <= address < WEIGHT_BASE + 32 * SITES:
            self.weights[(address - WEIGHT_BASE) >> 2] = data
            return True
        if SITE_TABLE_BASE <= address < SITE_TABLE_BASE + 4 * SITES:
            self.site_table[(address - SITE_TABLE_BASE) >> 2] = data
            return True
        if address == REG_CTRL:
            self.valley_enable = data & 1
        elif address == REG_GRID:
            grid_x = data & 0x1F
            if grid_x > 28 or grid_x % 4:
                return False
            self.grid_x = grid_x
            self.grid_y = (data >> 8) & 0x1F
        elif address == REG_PIXEL:
            shift = (data >> 16) & 0xF
            if shift > 8:
                return False
            self.dark_offset = data & 0xFFFF
            self.pixel_shift = shift
        elif address == REG_HIST_BASE:
            self.hist_base = data & 0x1FFFFF
            self.clear_histograms()
        elif address == REG_HIST_SHIFT:
            shift = data & 0x1F
            if shift > 16:
                return False
            self.hist_shift = shift
            self.clear_histograms()
        elif address == REG_HIST_CLEAR:
            self.clear_histograms()
        elif address == REG_VALLEY_MIN:
            self.valley_min = data & 0xFF
        elif address in COUNTERS:
            self.counters[address] = 0
        else:
            return False
        return True

    def ahb_read(self, address):
        """Returns (okay, data)."""
        if address & 3:
            return False, 0
        if WEIGHT_BASE <= address < WEIGHT_BASE + 32 * SITES:
            return True, self.weights[(address - WEIGHT_BASE) >> 2]
        if SITE_TABLE_BASE <= address < SITE_TABLE_BASE + 4 * SITES:
            return True, self.site_table[(address - SITE_TABLE_BASE) >> 2]
        if HIST_BASE_ADDR <= address < HIST_BASE_ADDR + 16 * SITES:
            offset = address - HIST_BASE_ADDR
            return True, self.hist_word(offset >> 4, (offset >> 2) & 3)
        registers = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.valley_enable,
            REG_GRID: self.grid_x | (self.grid_y << 8),
            REG_PIXEL: self.dark_offset | (self.pixel_shift << 16),
            REG_HIST_BASE: self.hist_base,
            REG_HIST_SHIFT: self.hist_shift,
            REG_VALLEY_MIN: self.valley_min,
            REG_STATUS: int(self.first_valid) << 1,
        }
        if address in registers:
            return True, registers[address]
        if address in COUNTERS:
            return True, self.counters[address]
        return False, 0

    # Camera stream

    def run(self, beats):
        """Feeds a beat stream and returns its flag words in transfer order.
        Every image in the stream must end, by a close or by its grid's last
        pixel, before the stream does."""
        words = []
        self.results = []
        images = []
        for beat in beats:
            if beat.sof:
                images.append([])
            if images:
                images[-1].append(beat)
        for index, image_beats_list in enumerate(images):
            followed = index + 1 < len(images)
            result, image_words = self._image(image_beats_list, followed)
            self.results.append(result)
            words.extend(image_words)
        return words

    def _image(self, beats, followed):
        image = beats[0].image
        number = self.image_number
        self.image_number += 1
        grid_x, grid_y = self.grid_x, self.grid_y
        dark_offset, pixel_shift = self.dark_offset, self.pixel_shift
        if image == 0:
            self.first_valid = False

        # Deliver beats up to the close or the grid's last pixel
        grid = [[None] * GRID for _ in range(GRID)]
        y = 0
        x = 0
        width = None
        complete = False
        closed = False
        for beat in beats:
            for lane, pixel in enumerate(unpack_beat(beat.data)):
                gy = y - grid_y
                gx = x + lane - grid_x
                if 0 <= gy < GRID and 0 <= gx < GRID:
                    grid[gy][gx] = condition_pixel(pixel, dark_offset, pixel_shift)
            x += 4
            if y == grid_y + GRID - 1 and x >= grid_x + GRID:
                complete = True
                break
            if beat.eol:
                if width is None:
                    width = x
                    if width > MAX_IMAGE:
                        raise ValueError("image wider than 96 pixels")
                    if width < grid_x + GRID:
                        closed = True
                        break
                elif x != width:
                    raise ValueError("row %d is %d wide, first row %d" % (y, x, width))
                y += 1
                x = 0
                if y > MAX_IMAGE:
                    raise ValueError("image taller than 96 rows")
        if not complete and not closed:
            if not followed:
                raise ValueError("image %d never ends" % number)
            closed = True

        # Raw scores of complete windows
        weights = [site_weights(self.weights, s) for s in range(SITES)]
        available = [[all(grid[4 * r + i][4 * c + j] is not None
                          for i in range(5) for j in range(5))
                      for c in range(COLS)] for r in range(ROWS)]
        raw = [[raw_score(grid, weights[16 * r + c][0], r, c) if available[r][c] else None
                for c in range(COLS)] for r in range(ROWS)]

        def final(r, c):
            for rr, cc in ((r, c), (r - 1, c), (r, c + 1), (r + 1, c), (r, c - 1)):
                if 0 <= rr < ROWS and 0 <= cc < COLS and not available[rr][cc]:
                    return False
            return True

        # Decisions
        nofirst = image == 1 and not self.first_valid
        scores = [[None] * COLS for _ in range(ROWS)]
        nibbles = [[ERASURE_ONLY] * COLS for _ in range(ROWS)]
        decided = 0
        occupied_bits = [0] * SITES
        for r in range(ROWS):
            for c in range(COLS):
                if not final(r, c):
                    continue
                s = 16 * r + c
                score = corrected_score(raw, weights[s][1], r, c)
                scores[r][c] = score
                word = self.site_table[s]
                occupied, erasure = occupied_erasure(score, word)
                occupied_bits[s] = occupied
                if image == 0:
                    nibble = occupied | (erasure << 1)
                elif nofirst:
                    nibble = occupied | 0b0010
                else:
                    loaded = self.first_bits[s]
                    nibble = occupied | (erasure << 1) | ((occupied & loaded) << 2) | (loaded << 3)
                nibbles[r][c] = nibble
                decided += 1
                if site_fields(word)[2]:
                    self.hist_update(s, score)

        # Image end
        # A second image without a valid first counts as it starts, closed or not.
        if nofirst:
            self.count(REG_NOFIRST_COUNT)
        if closed:
            self.count(REG_CLOSED_COUNT)
            self.first_valid = False
        else:
            self.count(REG_IMAGE_COUNT)
            if image == 0:
                self.first_bits = occupied_bits
                self.first_valid = True

        words = []
        for r in range(ROWS):
            data = sum(nibbles[r][c] << (4 * c) for c in range(COLS))
            words.append(FlagWord(number, image, r, data))
        result = ImageResult(number, image, closed, nofirst, decided, scores, available)
        return result, words
