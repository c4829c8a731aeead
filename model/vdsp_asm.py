from vdsp_model import (NOP, MOVE, MAC, CMAC, ACS, GFMUL, GFMAC, GFLD, LOOP, JUMP, SETA, WAIT, GRANT, HALT, STAT,
                        SAMPLES, CODE, COEF, REGS, START)

# VECTOR OPERATIONS


def _vector(cls, rmask=0, wmask=0, xp=0, sx=0, out=None, clr=0, sub=0, cinc=0, add=0):
    for name, value, top in (("rmask", rmask, 0xFF), ("wmask", wmask, 0xFF), ("xp", xp, 3), ("sx", sx, 3)):
        if not 0 <= value <= top:
            raise ValueError(f"{name} {value}")
    word = cls << 28 | rmask << 20 | wmask << 12 | xp << 10 | sx << 8
    if out is not None:
        if not 0 <= out <= 7:
            raise ValueError(f"outw {out}")
        word |= 1 << 7 | out << 4
    return word | clr << 3 | sub << 2 | cinc << 1 | add


def move(rmask=0, wmask=0, xp=0, sx=0, out=None):
    return _vector(MOVE, rmask, wmask, xp, sx, out)


def mac(rmask=0, wmask=0, xp=0, sx=0, out=None, clr=0, cinc=0):
    return _vector(MAC, rmask, wmask, xp, sx, out, clr=clr, cinc=cinc)


def cmac(rmask=0, wmask=0, xp=0, sx=0, out=None, clr=0, sub=0, cinc=0, add=0):
    return _vector(CMAC, rmask, wmask, xp, sx, out, clr=clr, sub=sub, cinc=cinc, add=add)


def acs(half, rmask=0, wmask=0, xp=0, sx=0, out=None, clr=0, quarter=0):
    return _vector(ACS, rmask, wmask, xp, sx, out, clr=clr, sub=half, add=quarter)


def gfmul(rmask=0, wmask=0, xp=0, sx=0, out=None):
    return _vector(GFMUL, rmask, wmask, xp, sx, out)


def gfmac(rmask=0, wmask=0, xp=0, sx=0, out=None):
    return _vector(GFMAC, rmask, wmask, xp, sx, out)


def gfld(rmask=0, wmask=0, xp=0, sx=0, out=None):
    return _vector(GFLD, rmask, wmask, xp, sx, out)


# CONTROL INSTRUCTIONS


def nop():
    return NOP << 28


def loop(level, count, end):
    if not (0 <= level <= 2 and 0 <= count <= 1023 and 0 <= end <= 511):
        raise ValueError(f"LOOP {level} {count} {end}")
    return LOOP << 28 | level << 26 | count << 16 | end


def jump(target):
    return JUMP << 28 | target & 0x1FF


def seta(target, value):
    if target not in (0, 1, 2) or not 0 <= value <= 511:
        raise ValueError(f"SETA {target} {value}")
    return SETA << 28 | target << 26 | value


def wait(count):
    return WAIT << 28 | count & 0x1FFF


def grant(count):
    return GRANT << 28 | count & 0x1FFF


def halt():
    return HALT << 28


def stat():
    return STAT << 28


READ, WRITE, COEFFICIENT = 0, 1, 2


class Program:
    """Microcode with labels; LOOP end addresses may name a label placed later."""

    def __init__(self, origin=0):
        self.origin = origin
        self.words = []
        self.labels = {}
        self.fixups = []

    @property
    def here(self):
        return (self.origin + len(self.words)) % 512

    def label(self, name):
        self.labels[name] = self.here
        return self.here

    def emit(self, *words):
        self.words.extend(words)
        return self

    def loop(self, level, count, end):
        self.fixups.append((len(self.words), level, count, end))
        self.words.append(None)
        return self

    def assemble(self):
        words = list(self.words)
        for index, level, count, end in self.fixups:
            words[index] = loop(level, count, self.labels[end] if isinstance(end, str) else end)
        return words


# PACKETS


def samples(words):
    words = list(words)
    if len(words) > 4096:
        raise ValueError("SAMPLES holds at most 4096 words")
    return [SAMPLES << 28 | len(words)] + [word & 0xFFFFFFFF for word in words]


def code(address, words):
    return _block(CODE, address, list(words))


def coef(address, words):
    return _block(COEF, address, list(words))


def _block(kind, address, words):
    packets = []
    for first in range(0, len(words), 512):
        part = words[first:first + 512]
        packets += [kind << 28 | (len(part) - 1) << 16 | (address + first) % 512] + part
    return packets


def regs(first, values):
    values = [value & 0xFFFFFFFF for value in values]
    if not 1 <= len(values) <= 256:
        raise ValueError("REGS holds 1 to 256 values")
    return [REGS << 28 | (len(values) - 1) << 16 | first] + values


def start(address):
    return START << 28 | address & 0x1FF


def agu(stride=1, modulus=512, reverse=False, width=0):
    return stride | (modulus % 512) << 9 | int(reverse) << 19 | width << 20


def pattern(lanes):
    """XPATkL and XPATkH for a list of 16 lanes, one for each slice."""
    low = sum(lane << (4 * s) for s, lane in enumerate(lanes[:8]))
    high = sum(lane << (4 * s) for s, lane in enumerate(lanes[8:]))
    return [low, high]
