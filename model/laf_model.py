import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / 'rtl' / 'laf_pkg.sv'

STATUS_NO_DATA = 0
STATUS_VALID = 1
STATUS_TEST = 2
STATUS_FAILED = 3

MARKER_BIT = 6
LOOPBACK_FRAME = 0x15
FASTOR_MASK = 0x3F

DELAY_MIN = 16
DELAY_MAX = 56
DELAY_RESET = 32
THRESHOLD_RESET = 64
ERROR_MAX = 0xFFFF

WINDOW_CYCLES = 32
HYSTERESIS = 4
HUNT_BITS = 64
LOCK_LOSS_ERRORS = 4
FILL_CROSSINGS = 64
STORE_LINKS = 16
STORE_WORDS = 256

ARRIVAL_NONE = 255
ARRIVAL_LAST = 254
BLOCK_ID = 0x4C414631


def read_package(path=PACKAGE):
    text = Path(path).read_text()
    constants = {}
    for name, value in re.findall(r'localparam\s+[^=;]*?(\w+)\s*=\s*([^;]+);', text):
        value = value.strip()
        sized = re.fullmatch(r"\d+'([bdh])([0-9a-fA-F_]+)", value)
        if sized:
            base = {'b': 2, 'd': 10, 'h': 16}[sized.group(1)]
            constants[name] = int(sized.group(2).replace('_', ''), base)
        elif re.fullmatch(r'\d+', value):
            constants[name] = int(value)
    if 'LINKS_PER_PARTITION' not in constants:
        raise RuntimeError(f'LINKS_PER_PARTITION not found in {path}')
    return constants


PACKAGE_CONSTANTS = read_package()
LINKS_PER_PARTITION = PACKAGE_CONSTANTS['LINKS_PER_PARTITION']
PARTITIONS = PACKAGE_CONSTANTS.get('PARTITIONS', 4)


def odd_parity(value):
    return bin(value).count('1') & 1 == 1


def is_data_frame(frame):
    return (frame >> MARKER_BIT) & 1 == 1 and odd_parity(frame)


def frame_status(frame):
    if frame == LOOPBACK_FRAME:
        return STATUS_TEST
    if is_data_frame(frame):
        return STATUS_VALID
    return STATUS_NO_DATA


def decide_phase(phase, counts):
    expected = (phase + 2) & 3
    busiest = expected
    for position in range(4):
        if counts[position] > counts[busiest]:
            busiest = position
    if busiest == expected or counts[busiest] < counts[expected] + HYSTERESIS:
        return phase, 0
    if (busiest - expected) & 3 in (1, 2):
        return (phase + 1) & 3, 1
    return (phase - 1) & 3, -1


def clamp_delay(value):
    return min(max(value & 0x3F, DELAY_MIN), DELAY_MAX)


def word_byte(word, index):
    if word is None:
        return None
    return (word >> (8 * index)) & 0xFF


class Link:

    def __init__(self, local_index):
        self.local_index = local_index
        self.group = local_index & 3
        self.slot = local_index >> 2
        self.reset()

    def reset(self):
        # phase tracker
        self.sample = 0
        self.previous_sample = 0
        self.word_valid = False
        self.counts = [0, 0, 0, 0]
        self.phase = 0
        self.step = 0
        self.out_bits = ()
        self.out_step = 0

        # aligner
        self.shift = 0
        self.bit_count = 0
        self.locked = False
        self.candidates = 0xFF
        self.hunt_bits = 0
        self.previous_round = 0
        self.offset = 0
        self.anchored = False
        self.anchor = 0
        self.drift = 0
        self.run_errors = 0
        self.errors = 0
        self.masked = False
        self.latest_status = STATUS_NO_DATA
        self.frame = None

        # retiming and packing
        self.entries = [0, 0, 0, 0]
        self.present = [False, False, False, False]
        self.pack = [0, 0, 0, 0]
        self.pack_number = 0

        # unpacking and display
        self.word = 0
        self.word_number = 0
        self.previous = 0
        self.previous_number = 0
        self.shown = 0

        # registers
        self.delay = DELAY_RESET

        self.events = []

    def display(self, crossing, filled):
        tag = (crossing - self.delay) & 63
        byte = 0

        if filled:
            offset = (tag - self.group) & 63
            number = offset >> 2
            index = offset & 3
            if number == self.word_number:
                byte = word_byte(self.word, index)
            elif number == self.previous_number and index:
                byte = word_byte(self.previous, index)
        self.shown = byte

    def load_word(self, number, word):
        self.previous = self.word
        self.previous_number = self.word_number
        self.word = word
        self.word_number = number

    def packed_word(self):
        return self.pack[0] | self.pack[1] << 8 | self.pack[2] << 16 | self.pack[3] << 24

    def commit(self, tag):
        entry = tag & 3
        if self.masked:
            byte = STATUS_FAILED << 6
        elif self.present[entry]:
            byte = self.entries[entry]
        else:
            byte = 0
        self.present[entry] = False
        position = (tag - self.group) & 3
        self.pack[position] = byte
        if position == 3:
            self.pack_number = ((tag - 3 - self.group) & 63) >> 2

    def retime(self):
        if self.frame is not None:
            tag, byte = self.frame
            self.entries[tag & 3] = byte
            self.present[tag & 3] = True

    def align(self, phase, crossing, threshold):
        frame = None
        if self.anchored and self.out_step:
            drift = self.drift + self.out_step
            if drift == 17:
                drift = -15
            elif drift == -17:
                drift = 15
            self.drift = drift

        for bit, position in self.out_bits:
            self.shift = (self.shift >> 1) | (bit << 7)
            self.bit_count = (self.bit_count + 1) & 7

            # hunt
            if not self.locked:
                if not is_data_frame(self.shift):
                    self.candidates &= ~(1 << self.bit_count)
                self.hunt_bits = (self.hunt_bits + 1) % HUNT_BITS

                # lock on two rounds in a row that leave the same single offset
                if self.hunt_bits == 0:
                    single = self.candidates and self.candidates & (self.candidates - 1) == 0
                    if single and self.candidates == self.previous_round:
                        self.locked = True
                        self.offset = self.candidates.bit_length() - 1
                        self.anchored = False
                        self.run_errors = 0
                    self.previous_round = self.candidates if single else 0
                    self.candidates = 0xFF
                continue
            if self.bit_count != self.offset:
                continue

            # tag
            sample_position = 8 * phase + position
            if not self.anchored:
                tag = crossing
                if sample_position < 0:
                    sample_position += 32
                    tag -= 1
                self.anchor = sample_position
                self.drift = 0
                self.anchored = True
                self.events.append(('lock', tag & 63))
            else:
                tag = crossing + (sample_position - self.drift + 16 - self.anchor) // 32
            tag &= 63

            # check
            status = frame_status(self.shift)
            self.latest_status = status
            if status == STATUS_NO_DATA:
                self.errors = min(self.errors + 1, ERROR_MAX)
                self.run_errors += 1
                if threshold and self.errors >= threshold and not self.masked:
                    self.masked = True
                    self.events.append(('mask', tag))
                if self.run_errors == LOCK_LOSS_ERRORS:
                    self.locked = False
                    self.anchored = False
                    self.candidates = 0xFF
                    self.hunt_bits = 0
                    self.previous_round = 0
                    self.run_errors = 0
                    self.events.append(('unlock', tag))
            else:
                self.run_errors = 0
            bits = self.shift & FASTOR_MASK if status in (STATUS_VALID, STATUS_TEST) else 0
            frame = (tag, status << 6 | bits)
        self.frame = frame

    def track(self, window_end):
        word = self.sample
        last = (self.previous_sample >> 7) & 1
        phase = self.phase

        # bits for the aligner
        if not self.word_valid:
            bits = ()
        elif self.step == 1 and phase == 0:
            bits = (((word >> 4) & 1, 4),)
        elif self.step == -1 and phase == 3:
            bits = ((last, -1), ((word >> 3) & 1, 3), ((word >> 7) & 1, 7))
        else:
            bits = (((word >> phase) & 1, phase), ((word >> (phase + 4)) & 1, phase + 4))
        self.out_bits = bits
        self.out_step = self.step

        # transition counts
        edges = (word ^ ((word << 1) | last)) & 0xFF
        counts = self.counts
        for position in range(4):
            counts[position] += ((edges >> position) & 1) + ((edges >> (position + 4)) & 1)
        if window_end:
            self.phase, self.step = decide_phase(phase, counts)
            self.counts = [0, 0, 0, 0]
        else:
            self.step = 0

    def status(self):
        if self.masked:
            return STATUS_FAILED
        if not self.locked:
            return STATUS_NO_DATA
        return self.latest_status


class Store:

    def __init__(self, links):
        self.links = links
        self.slots = {(link.group, link.slot): link for link in links}
        self.memory = [None] * STORE_WORDS
        self.collisions = 0
        self.trace = None
        self.reset()

    def reset(self):
        self.fill = 0
        self.request = None
        self.read_data = None
        self.capture = None

    def step(self, crossing, phase):
        if self.capture is not None:
            link, number, word = self.capture
            link.load_word(number, word)
        self.capture = self.read_data

        # read port
        read_link = self.slots.get((crossing & 3, phase))
        read_address = None
        if read_link is not None:
            tag = (crossing + 5 - read_link.delay) & 63
            number = ((tag - read_link.group) & 63) >> 2
            read_address = STORE_LINKS * read_link.local_index + number
            word = self.memory[read_address]

        # write port
        write_address = None
        if self.request is not None:
            write_address, data = self.request
            if write_address == read_address:
                self.collisions += 1
                word = None
            self.memory[write_address] = data
        if self.trace is not None:
            self.trace.append((write_address, read_address))
        self.read_data = None if read_link is None else (read_link, number, word)

        # write request for the next edge
        if phase == 0:
            load_link = self.slots.get(((crossing - 3) & 3, 3))
        else:
            load_link = self.slots.get(((crossing - 2) & 3, phase - 1))
        if load_link is None:
            self.request = None
        else:
            address = STORE_LINKS * load_link.local_index + load_link.pack_number
            self.request = (address, load_link.packed_word())


class Partition:

    def __init__(self, links):
        sizes = ((links + 1) // 2, links // 2)
        self.stores = []
        self.links = []
        for size in sizes:
            store_links = [Link(j) for j in range(size)]
            self.stores.append(Store(store_links))
            self.links.extend(store_links)
        self.reset()

    def reset(self):
        # The count is 0 after reset and advances in the first cycle in which the
        # phase is 0, so on the registered phase the crossing of pin cycle r is
        # partition crossing 1 (specification, Crossing timing).
        self.window = 0
        self.crossing = 0
        self.registered_phase = 3
        self.threshold = THRESHOLD_RESET
        for store in self.stores:
            store.reset()
        for link in self.links:
            link.reset()

    def step(self, words, phase, rephase):
        crossing = (self.crossing + (phase == 0)) & 63
        registered_crossing = self.crossing
        registered_phase = self.registered_phase

        # display
        if phase == 3:
            for store in self.stores:
                filled = store.fill >= FILL_CROSSINGS
                for link in store.links:
                    link.display((crossing + 1) & 63, filled)

        # frame stores
        for store in self.stores:
            store.step(registered_crossing, registered_phase)

        # links
        commit = registered_phase == 0
        commit_tag = (registered_crossing - 3) & 63
        window_end = self.window == WINDOW_CYCLES - 1
        for link, word in zip(self.links, words):
            if commit:
                link.commit(commit_tag)
            link.retime()
            link.align(phase, crossing, self.threshold)
            link.track(window_end)
            link.previous_sample = link.sample
            link.sample = word
            link.word_valid = True

        # counters
        for store in self.stores:
            if rephase:
                store.fill = 0
            elif phase == 0 and store.fill < FILL_CROSSINGS:
                store.fill += 1
        self.window = (self.window + 1) % WINDOW_CYCLES
        self.crossing = crossing
        self.registered_phase = phase


class LafModel:

    def __init__(self, links_per_partition=LINKS_PER_PARTITION, partitions=PARTITIONS):
        self.links_per_partition = links_per_partition
        self.partitions = [Partition(links_per_partition) for _ in range(partitions)]
        self.links = [link for partition in self.partitions for link in partition.links]
        self.link_count = len(self.links)
        self.mask_words = (6 * self.link_count + 31) // 32
        self.synchronized = 0
        self.writes = []
        self.reset()

    def reset(self):
        # crossing timer
        self.strobe = 0
        self.phase = 0
        self.rephase = 0
        self.rephased = 0

        # map assembler
        self.map_status = (0,) * self.link_count
        self.map_bits = (0,) * self.link_count
        self.map_strobe = 0
        self.mask = [0] * self.mask_words

        # calibration engine
        self.cal_start = 0
        self.cal_busy = 0
        self.cal_armed = 0
        self.cal_running = 0
        self.cal_trigger = 0
        self.cal_count = 0
        self.cal_seen = [False] * self.link_count
        self.arrival = [ARRIVAL_NONE] * self.link_count

        for partition in self.partitions:
            partition.reset()

    def outputs(self):
        return {
            'map_strobe': self.map_strobe,
            'map_status': self.map_status,
            'map_bits': self.map_bits,
            'cal_trigger': self.cal_trigger,
        }

    def step(self, pins):
        if not pins.get('core_rst_n', 1):
            self.reset()
            self.synchronized = 0
            self.writes = []
            return self.outputs()
        outputs = self.outputs()
        if self.synchronized < 2:
            self.synchronized += 1
            self.writes = []
            return outputs

        words = pins.get('phy_words')
        if words is None:
            sample = pins.get('phy_sample', 0)
            words = [(sample >> (8 * index)) & 0xFF for index in range(self.link_count)]
        writes = self.writes
        self.writes = []
        go = any(address == 0x004 and data & 1 for address, data in writes)

        # map assembler
        load = self.phase == 0
        if load:
            self.load_map()

        # calibration engine
        self.calibrate(go)
        self.cal_start = 1 if pins.get('cal_start', 0) else 0

        # crossing timer
        phase = self.phase
        rephase = self.rephase
        next_phase = (phase + 1) & 3
        self.rephase = 1 if self.strobe and next_phase != 0 else 0
        self.phase = 0 if self.strobe else next_phase
        self.rephased |= self.rephase
        self.strobe = 1 if pins.get('bx_strobe', 0) else 0
        self.map_strobe = 1 if load else 0

        # partitions
        size = self.links_per_partition
        for index, partition in enumerate(self.partitions):
            partition.step(words[index * size:(index + 1) * size], phase, rephase)

        for address, data in writes:
            self.apply_write(address, data)
        return outputs

    def load_map(self):
        if self.rephase:
            self.map_status = (0,) * self.link_count
            self.map_bits = (0,) * self.link_count
            return
        status = []
        bits = []
        for index, link in enumerate(self.links):
            shown = link.shown
            if shown is None:
                status.append(None)
                bits.append(None)
                continue
            link_status = shown >> 6
            status.append(link_status)
            if link_status == STATUS_VALID:
                bits.append(shown & FASTOR_MASK & ~self.mask_bits(index))
            else:
                bits.append(0)
        self.map_status = tuple(status)
        self.map_bits = tuple(bits)

    def mask_bits(self, index):
        first = 6 * index
        word = first // 32
        value = self.mask[word]
        if word + 1 < self.mask_words:
            value |= self.mask[word + 1] << 32
        return (value >> (first % 32)) & FASTOR_MASK

    def calibrate(self, go):
        start = (self.cal_start or go) and not self.cal_busy
        if self.map_strobe and self.cal_running and not self.cal_trigger:
            count = self.cal_count + 1
            for index, status in enumerate(self.map_status):
                if not self.cal_seen[index] and status == STATUS_TEST:
                    self.cal_seen[index] = True
                    self.arrival[index] = count
            self.cal_count = count
            if all(self.cal_seen) or count == ARRIVAL_LAST:
                self.cal_running = 0
                self.cal_busy = 0
        if self.phase == 0:
            self.cal_trigger = self.cal_armed
            if self.cal_armed:
                self.cal_armed = 0
                self.cal_running = 1
                self.cal_count = 0
        if start:
            self.cal_busy = 1
            self.cal_armed = 1
            self.cal_running = 0
            self.cal_seen = [False] * self.link_count
            self.arrival = [ARRIVAL_NONE] * self.link_count

    def link_register(self, address):
        offset = address - 0x800
        partition = offset // 0x200
        local = offset % 0x200
        if partition >= len(self.partitions):
            return None
        if local == 0x100:
            return self.partitions[partition], None, 'threshold'
        index = local // 8
        if index >= self.links_per_partition:
            return None
        name = 'cfg' if local % 8 == 0 else 'err'
        return self.partitions[partition], self.partitions[partition].links[index], name

    def decode(self, address):
        if address & 3 or address > 0xFFF:
            return None
        if address in (0x000, 0x004, 0x008, 0x00C):
            return ('top', address)
        if 0x100 <= address < 0x100 + 4 * self.mask_words:
            return ('mask', (address - 0x100) // 4)
        if 0x200 <= address < 0x200 + 4 * ((self.link_count + 3) // 4):
            return ('arrival', (address - 0x200) // 4)
        if address >= 0x800:
            found = self.link_register(address)
            if found is not None:
                return ('link', found)
        return None

    def write(self, address, data):
        if self.decode(address) is None:
            return False
        self.writes.append((address, data & 0xFFFFFFFF))
        return True

    def apply_write(self, address, data):
        kind, where = self.decode(address)
        if kind == 'top':
            if where == 0x008 and data & 2 and not self.rephase:
                self.rephased = 0
        elif kind == 'mask':
            self.mask[where] = data
        elif kind == 'link':
            partition, link, name = where
            if name == 'threshold':
                partition.threshold = data & 0xFFFF
            elif name == 'cfg':
                link.delay = clamp_delay(data)
            else:
                link.errors = 0
                link.masked = False

    def read(self, address):
        found = self.decode(address)
        if found is None:
            return None
        kind, where = found
        if kind == 'top':
            return {0x000: BLOCK_ID, 0x004: 0, 0x008: self.cal_busy | self.rephased << 1,
                    0x00C: self.link_count}[where]
        if kind == 'mask':
            return self.mask[where]
        if kind == 'arrival':
            value = 0
            for byte in range(4):
                index = 4 * where + byte
                count = self.arrival[index] if index < self.link_count else 0
                value |= count << (8 * byte)
            return value
        partition, link, name = where
        if name == 'threshold':
            return partition.threshold
        if name == 'err':
            return link.errors
        return (link.delay | link.status() << 8 | link.locked << 10 | link.masked << 11
                | link.phase << 12)


def pack_map(status, bits, links):
    status_value = 0
    bits_value = 0
    unknown_status = 0
    unknown_bits = 0
    for index in range(links):
        if status[index] is None:
            unknown_status |= 3 << (2 * index)
            unknown_bits |= FASTOR_MASK << (6 * index)
            continue
        status_value |= status[index] << (2 * index)
        bits_value |= bits[index] << (6 * index)
    return status_value, bits_value, unknown_status, unknown_bits
