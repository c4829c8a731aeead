import copy

MASK32 = 0xFFFFFFFF
BANKS = 8
ROWS = 512
SLICES = 16
SAMPLE_LIMIT = 8191

# INSTRUCTION CLASSES
NOP, MOVE, MAC, CMAC, ACS, GFMUL, GFMAC, GFLD = range(8)
LOOP, JUMP, SETA, WAIT, GRANT, HALT, STAT, RSVD = range(8, 16)
VECTOR = range(MOVE, GFLD + 1)

# PACKET KINDS
SAMPLES, CODE, COEF, REGS, START = 1, 2, 3, 4, 5

# REGISTER INDICES
SHIFT, POLY, CSTEP, RAGU, WAGU, SPTR = range(6)
LOOP0 = 6
XPAT = 0x10

RESET_VALUES = {SHIFT: 0, POLY: 0x5B79, CSTEP: 1, RAGU: 1, WAGU: 1, SPTR: 0,
                LOOP0: 0, LOOP0 + 1: 0, LOOP0 + 2: 0}
for _k in range(4):
    RESET_VALUES[XPAT + 2 * _k] = 0x76543210
    RESET_VALUES[XPAT + 2 * _k + 1] = 0xFEDCBA98

# Fields that exist in each register, so that unused bits read as zero.
REGISTER_MASKS = {SHIFT: 0xF, POLY: 0x7F7F, CSTEP: 0x1FF, RAGU: 0xFFFFFF, WAGU: 0xFFFFFF, SPTR: 0xFFF,
                  LOOP0: 0x3FF, LOOP0 + 1: 0x3FF, LOOP0 + 2: 0x3FF}
for _k in range(8):
    REGISTER_MASKS[XPAT + _k] = MASK32

STATUS_AVAILABLE_MASK = 0x1FFF0000


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def parity(value):
    return bin(value).count("1") & 1


def gf_multiply(a, b):
    product = 0
    for _ in range(8):
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


def known(*values):
    return all(value is not None for value in values)


class AddressGenerator:
    def __init__(self):
        self.register = 1
        self.base = 0
        self.offset = 0

    def address(self):
        reg = self.register
        offset = self.offset
        if reg >> 19 & 1:
            width = reg >> 20 & 0xF
            if not 1 <= width <= 9:
                raise ModelError(f"bit-reversed width {width} outside 1 to 9")
            low = offset & ((1 << width) - 1)
            offset = int(format(low, f"0{width}b")[::-1], 2)
        return (self.base + offset) % ROWS

    def step(self):
        stride = self.register & 0x1FF
        modulus = self.register >> 9 & 0x3FF or 512
        if stride >= modulus:
            raise ModelError(f"stride {stride} not below modulus {modulus}")
        self.offset = (self.offset + stride) % modulus


class Vdsp:
    """Operation-level model of Salida-VDSP: stream packets in, result words out in issue order."""

    def __init__(self, slices=SLICES):
        if not 8 <= slices <= 16:
            raise ModelError(f"slice count {slices} outside 8 to 16")
        self.slices = slices
        self.banks = [[None] * ROWS for _ in range(BANKS)]
        self.cstore = [None] * ROWS
        self.coef = [None] * ROWS
        self.out = []           # (value, mask) in issue order
        self.landing = {}       # stream index of a configuration word: program slot it lands at
        self.stream = []
        self.position = 0
        self.stat_available_exact = True
        self.allow_conflict = False
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.read_agu = AddressGenerator()
        self.write_agu = AddressGenerator()
        self.cptr = 0
        self.credit = 0
        self.available = 0
        self.conflict = False
        self.badpkt = False
        self.read_data = [None] * BANKS
        self.acc = [None] * SLICES
        self.gf_e = [None] * SLICES
        self.gf_k = [None] * SLICES
        self.metrics = [None] * 64
        self.held = [None] * 16
        self.held_late = [None] * 8     # states 48 to 55 between the last two quarters at 8 to 10 slices
        self.held_thirds = [None] * 22  # states 32 to 53 between the parts of a step at 11 to 15 slices
        self.pending = []       # (edge, bank, row, value)
        self.running = False
        self.waiting = False
        self.slot = 0
        self.program_slot = 0
        self.last_vector_slot = -100
        self.recent_stats = []
        self.loops = []         # innermost last: dict(level, start, end, left)
        self._parser_clear()

    def fe_reset(self):
        self._parser_clear()

    def _parser_clear(self):
        self.packet = None      # dict(kind, left, index)
        self.position = len(self.stream)

    # STREAM

    def feed(self, words, landing=None):
        """Append stream words; landing maps a position in words to the program slot it lands at."""
        base = len(self.stream)
        self.stream.extend(word & MASK32 for word in words)
        for index, slot in (landing or {}).items():
            self.landing[base + index] = slot
        self._advance()

    def _advance(self):
        while True:
            moved = self._parse()
            if self.running:
                if self.program_slot > 1000000:
                    raise ModelError("program runs for more than a million slots")
                if not self._step() and not moved:
                    return
            elif not moved:
                return

    def _parse(self):
        moved = False
        while self.position < len(self.stream):
            word = self.stream[self.position]
            if self.packet is None:
                kind = word >> 28
                if kind == START:
                    if self.running:
                        return moved
                    self._start(word & 0x1FF)
                elif kind == SAMPLES:
                    count = word & 0x1FFF
                    if count > 4096:
                        raise ModelError(f"SAMPLES count {count}")
                    if count:
                        self.packet = dict(kind=SAMPLES, left=count, index=0)
                elif kind in (CODE, COEF):
                    self.packet = dict(kind=kind, left=(word >> 16 & 0x1FF) + 1, index=word & 0x1FF)
                elif kind == REGS:
                    self.packet = dict(kind=REGS, left=(word >> 16 & 0xFF) + 1, index=word & 0xFF)
                else:
                    self.badpkt = True
                self.position += 1
                moved = True
                continue
            packet = self.packet
            if packet["kind"] == SAMPLES:
                if self.credit == 0:
                    return moved
                address = self.registers[SPTR]
                self.banks[address & 7][address >> 3] = word
                self.registers[SPTR] = (address + 1) % 4096
                self.credit -= 1
                self.available += 1
                if self.available > SAMPLE_LIMIT:
                    raise ModelError("more than 8191 samples available")
            else:
                slot = self.landing.get(self.position)
                if self.running and slot is not None and slot > self.program_slot:
                    return moved
                self._configure(packet, word)
            packet["left"] -= 1
            if packet["left"] == 0:
                self.packet = None
            self.position += 1
            moved = True
        return moved

    def _configure(self, packet, word):
        if packet["kind"] == CODE:
            self.cstore[packet["index"]] = word
            packet["index"] = (packet["index"] + 1) % ROWS
        elif packet["kind"] == COEF:
            self.coef[packet["index"]] = word
            packet["index"] = (packet["index"] + 1) % ROWS
        else:
            index = packet["index"]
            if index in REGISTER_MASKS:
                self.registers[index] = word & REGISTER_MASKS[index]
                if index == RAGU:
                    self.read_agu.register = self.registers[index]
                elif index == WAGU:
                    self.write_agu.register = self.registers[index]
            packet["index"] = (index + 1) & 0xFF

    def _start(self, address):
        self.running = True
        self.waiting = False
        self.pc = address
        self.loops = []
        self.program_slot = 0

    # SEQUENCER

    def _step(self):
        """Issue one instruction; False when the sequencer waits for samples."""
        word = self.cstore[self.pc]
        if word is None:
            raise ModelError(f"control store word {self.pc} is not loaded")
        cls = word >> 28
        next_pc = (self.pc + 1) % ROWS
        slots = 1
        if cls in VECTOR:
            self._vector(word)
        elif cls == LOOP:
            level = word >> 26 & 3
            if level > 2:
                raise ModelError("LOOP level 3")
            count = word >> 16 & 0x3FF
            if count == 0:
                count = self.registers[LOOP0 + level] or 1024
            self.loops = [loop for loop in self.loops if loop["level"] != level]
            self.loops.append(dict(level=level, start=next_pc, end=word & 0x1FF, left=count))
        elif cls == JUMP:
            next_pc = word & 0x1FF
            slots = 2
        elif cls == SETA:
            target = word >> 26 & 3
            value = word & 0x1FF
            if target == 0:
                self.read_agu.base, self.read_agu.offset = value, 0
            elif target == 1:
                self.write_agu.base, self.write_agu.offset = value, 0
            elif target == 2:
                self.cptr = value
            else:
                raise ModelError("SETA target 3")
        elif cls == WAIT:
            count = word & 0x1FFF
            if count:
                self._check_stat_window("WAIT")
            if not self.waiting:
                self._drain()
                self.waiting = True
            if self.available < count:
                return False
            self.available -= count
            self.waiting = False
        elif cls == GRANT:
            if self.packet is not None and self.packet["kind"] == SAMPLES:
                self._check_stat_window("GRANT")
            self.credit += min(word & 0x1FFF, SAMPLE_LIMIT - self.credit - self.available)
        elif cls == HALT:
            self._drain()
            self.running = False
            self.slot += 1
            return True
        elif cls == STAT:
            self._stat()
        if cls != JUMP:
            next_pc = self._loop_end(self.pc, next_pc)
        self.pc = next_pc
        self.slot += slots
        self.program_slot += slots
        return True

    def _loop_end(self, pc, next_pc):
        for loop in reversed(list(self.loops)):
            if loop["end"] != pc:
                continue
            loop["left"] -= 1
            if loop["left"] > 0:
                return loop["start"]
            self.loops.remove(loop)
        return next_pc

    def _drain(self):
        for edge, bank, row, value in sorted(self.pending):
            self.banks[bank][row] = value
        self.pending = []
        self.slot = max(self.slot, self.last_vector_slot + 9)

    def _stat(self):
        status = int(self.conflict) | int(self.badpkt) << 1 | (self.available & 0x1FFF) << 16
        mask = MASK32 if self.stat_available_exact else MASK32 & ~STATUS_AVAILABLE_MASK
        self.out.append((status, mask))
        self.conflict = False
        self.badpkt = False
        self.recent_stats.append(self.slot)

    # VECTOR OPERATIONS

    def _vector(self, word):
        t = self.slot
        cls = word >> 28
        rmask = word >> 20 & 0xFF
        wmask = word >> 12 & 0xFF
        xp = word >> 10 & 3
        sx = word >> 8 & 3
        out = word >> 7 & 1
        outw = word >> 4 & 7
        clr = word >> 3 & 1
        sub = word >> 2 & 1
        cinc = word >> 1 & 1
        add = word & 1

        # writes that land before this read edge
        keep = []
        for entry in self.pending:
            if entry[0] <= t:
                self.banks[entry[1]][entry[2]] = entry[3]
            else:
                keep.append(entry)
        self.pending = keep

        # read at the edge that ends cycle t + 1
        row = self.read_agu.address()
        for bank in range(BANKS):
            if not rmask >> bank & 1:
                continue
            if any(edge == t + 1 and wbank == bank for edge, wbank, _, _ in self.pending):
                self._set_conflict(t + 1)
            else:
                self.read_data[bank] = self.banks[bank][row]
        if rmask:
            self.read_agu.step()

        lanes = []
        for bank in range(BANKS):
            data = self.read_data[bank]
            lanes += [None, None] if data is None else [data & 0xFFFF, data >> 16]
        pattern = self.registers[XPAT + 2 * xp] | self.registers[XPAT + 2 * xp + 1] << 32
        operand = [lanes[pattern >> (4 * s) & 0xF] for s in range(self.slices)]
        operand += [operand[slot - 8] for slot in range(self.slices, SLICES)]

        coefficient = self.coef[self.cptr] if cls in (MAC, CMAC) else 0
        if cls in (MAC, CMAC) and coefficient is None:
            raise ModelError(f"coefficient {self.cptr} is not loaded")
        if cinc:
            self.cptr = (self.cptr + (self.registers[CSTEP] & 0x1FF)) % ROWS

        result = getattr(self, "_" + {MOVE: "move", MAC: "mac", CMAC: "cmac", ACS: "acs", GFMUL: "gfmul",
                                      GFMAC: "gfmac", GFLD: "gfld"}[cls])(operand, coefficient, clr, sub, add)

        placed = []
        for bank in range(BANKS):
            b2, b1, b0 = bank >> 2 & 1, bank >> 1 & 1, bank & 1
            source = [bank, b0 << 2 | b2 << 1 | b1, b1 << 2 | b0 << 1 | b2, bank ^ 1][sx]
            placed.append(result[source])

        write_row = self.write_agu.address()
        for bank in range(BANKS):
            if wmask >> bank & 1:
                self.pending.append((t + 8, bank, write_row, placed[bank]))
        if wmask:
            self.write_agu.step()

        if out:
            if placed[outw] is None:
                raise ModelError(f"result word at slot {t} depends on unknown data")
            self.out.append((placed[outw], MASK32))
        self.last_vector_slot = t

    def _check_stat_window(self, name):
        """A STAT reads the available count 7 cycles after its issue, so nothing may change it in between."""
        if self.stat_available_exact and self.recent_stats and self.slot <= self.recent_stats[-1] + 8:
            raise ModelError(f"{name} at slot {self.slot} changes the available count that a STAT reads")

    def _set_conflict(self, edge):
        if not self.allow_conflict:
            raise ModelError(f"unplanned bank conflict at edge {edge}")
        for stat_slot in self.recent_stats:
            if stat_slot < edge <= stat_slot + 8:
                raise ModelError(f"conflict at edge {edge} falls in the window of the STAT at slot {stat_slot}")
        self.conflict = True

    def _source(self, slot, boundary):
        """Below 16 slices a slot at or above the boundary repeats the result of the slot eight below it."""
        return slot - 8 if slot >= boundary else slot

    def _rounded(self, accumulator):
        if accumulator is None:
            return None
        shift = self.registers[SHIFT] & 0xF
        return saturate(accumulator >> shift, 16) & 0xFFFF

    def _rounding(self):
        shift = self.registers[SHIFT] & 0xF
        return 1 << (shift - 1) if shift else 0

    @staticmethod
    def _pair(high, low):
        return None if not known(high, low) else (high & 0xFFFF) << 16 | (low & 0xFFFF)

    def _move(self, operand, coefficient, clr, sub, add):
        return [self._pair(operand[2 * k + 1], operand[2 * k]) for k in range(8)]

    def _mac(self, operand, coefficient, clr, sub, add):
        for s in range(self.slices):
            x = None if operand[s] is None else signed(operand[s] >> 4, 12)
            w = signed(coefficient >> 4, 12) if s % 2 == 0 else signed(coefficient >> 20, 12)
            base = self._rounding() if clr else self.acc[s]
            self.acc[s] = None if not known(x, base) else saturate(base + x * w, 32)
        acc = [self.acc[self._source(slot, self.slices)] for slot in range(SLICES)]
        return [self._pair(self._rounded(acc[2 * k + 1]), self._rounded(acc[2 * k])) for k in range(8)]

    def _cmac(self, operand, coefficient, clr, sub, add):
        c = signed(coefficient >> 4, 12)
        d = signed(coefficient >> 20, 12)
        for g in range(self.slices // 4):
            lane = operand[4 * g:4 * g + 4]
            a = None if lane[0] is None else signed(lane[0] >> 4, 12)
            b = None if lane[1] is None else signed(lane[1] >> 4, 12)
            if known(a, b):
                product_i = a * c - b * d
                product_q = a * d + b * c
            else:
                product_i = product_q = None
            if sub and g >= 2 and product_i is not None:
                product_i, product_q = -product_i, -product_q
            if add:
                y_i = None if lane[2] is None else signed(lane[2], 16) * 128
                y_q = None if lane[3] is None else signed(lane[3], 16) * 128
            else:
                y_i = y_q = 0
            base_i = self._rounding() if clr else self.acc[4 * g]
            base_q = self._rounding() if clr else self.acc[4 * g + 2]
            self.acc[4 * g] = saturate(base_i + y_i + product_i, 32) if known(base_i, y_i, product_i) else None
            self.acc[4 * g + 2] = saturate(base_q + y_q + product_q, 32) if known(base_q, y_q, product_q) else None
        boundary = 4 * (self.slices // 4)
        acc = [self.acc[self._source(slot, boundary)] for slot in range(SLICES)]
        return [self._pair(self._rounded(acc[4 * (k % 4) + 2]), self._rounded(acc[4 * (k % 4)])) for k in range(8)]

    def _acs(self, operand, coefficient, clr, sub, add):
        half, quarter = sub, add
        if self.slices == SLICES and quarter:
            raise ModelError("ACS quarter bit set with 16 slices")
        thirds = 11 <= self.slices < SLICES
        if thirds and half and quarter:
            return [0] * 8
        part = 2 * half + quarter
        width = SLICES if self.slices == SLICES else 11 if thirds else 8
        g0 = self.registers[POLY] & 0x7F
        g1 = self.registers[POLY] >> 8 & 0x7F
        initial = [0] + [32] * 63
        source = initial if clr else self.metrics
        decisions = 0
        new = {}
        for s in range(width):
            j = 11 * part + s if thirds else 16 * half + 8 * quarter + s
            if j >= 32:
                continue
            if operand[s] is None:
                raise ModelError("ACS soft symbols are not known")
            r0 = operand[s] & 7
            r1 = operand[s] >> 8 & 7
            t = 2 * j
            c0 = parity(g0 & t)
            c1 = parity(g1 & t)
            m = (7 - r0 if c0 else r0) + (7 - r1 if c1 else r1)
            n = 14 - m
            p = source[2 * j]
            q = source[2 * j + 1]
            if not known(p, q):
                raise ModelError(f"path metrics of states {2 * j} and {2 * j + 1} are not known")
            for state, first, second, bit in ((j, p + m, q + n, 2 * s), (j + 32, p + n, q + m, 2 * s + 1)):
                first &= 0xFF
                second &= 0xFF
                choose = (second - first) % 256 >= 128
                new[state] = second if choose else first
                decisions |= int(choose) << bit
        if clr and (part == 0 if thirds else half == 0):
            for state in range(22 if thirds else 16, 64):
                self.metrics[state] = 32
        if width == SLICES:
            self._store_half(new, half)
        else:
            if thirds:
                self._store_thirds(new, part)
            else:
                self._store_quarter(new, half, quarter)
            decisions = sum((decisions >> 2 * self._source(slot, width) & 3) << 2 * slot for slot in range(SLICES))
        return [decisions] * 8

    def _store_half(self, new, half):
        if half == 0:
            for state in range(16):
                self.metrics[state] = new[state]
            for s in range(16):
                self.held[s] = new[32 + s]
            return
        for state in list(range(16, 32)) + list(range(48, 64)):
            self.metrics[state] = new[state]
        self._release(self.held, 32, "ACS half-step 1 without a half-step 0 before it")

    def _store_quarter(self, new, half, quarter):
        first = 16 * half + 8 * quarter
        for state in range(first, first + 8):
            self.metrics[state] = new[state]
        if half == 0:
            for s in range(8):
                self.held[8 * quarter + s] = new[32 + first + s]
        elif quarter == 0:
            self._release(self.held, 32, "ACS quarter (1, 0) without quarters (0, 0) and (0, 1) before it")
            for s in range(8):
                self.held_late[s] = new[48 + s]
        else:
            for state in range(56, 64):
                self.metrics[state] = new[state]
            self._release(self.held_late, 48, "ACS quarter (1, 1) without a quarter (1, 0) before it")

    def _store_thirds(self, new, part):
        if part < 2:
            for s in range(11):
                self.metrics[11 * part + s] = new[11 * part + s]
                self.held_thirds[11 * part + s] = new[32 + 11 * part + s]
            return
        for state in list(range(22, 32)) + list(range(54, 64)):
            self.metrics[state] = new[state]
        self._release(self.held_thirds, 32, "ACS part (1, 0) without parts (0, 0) and (0, 1) before it")

    def _release(self, held, first, message):
        if any(value is None for value in held):
            raise ModelError(message)
        for s, value in enumerate(held):
            self.metrics[first + s] = value

    def _gfmul(self, operand, coefficient, clr, sub, add):
        words = []
        for k in range(8):
            low, high = operand[2 * k], operand[2 * k + 1]
            if not known(low, high):
                words.append(None)
                continue
            words.append(gf_multiply(high & 0xFF, high >> 8) << 16 | gf_multiply(low & 0xFF, low >> 8))
        return words

    def _gfmac(self, operand, coefficient, clr, sub, add):
        for s in range(self.slices):
            if not known(self.gf_e[s], self.gf_k[s], operand[s]):
                self.gf_e[s] = None
            else:
                self.gf_e[s] = gf_multiply(self.gf_e[s], self.gf_k[s]) ^ (operand[s] & 0xFF)
        e = [self.gf_e[self._source(slot, self.slices)] for slot in range(SLICES)]
        return [self._pair(e[2 * k + 1], e[2 * k]) for k in range(8)]

    def _gfld(self, operand, coefficient, clr, sub, add):
        for s in range(self.slices):
            self.gf_k[s] = None if operand[s] is None else operand[s] >> 8
            self.gf_e[s] = None if operand[s] is None else operand[s] & 0xFF
        return self._move(operand, coefficient, clr, sub, add)

    def clone(self):
        return copy.deepcopy(self)
