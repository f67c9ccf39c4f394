import dataclasses
import re
from pathlib import Path

from .ratematch import LIFTING_SIZES, filler_start

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "common" / "dlbp_pkg.sv"

# (field, lsb, width) as in dlbp_pkg
FIELDS = (
    ("zc", 0, 9),
    ("ncb", 9, 15),
    ("k0", 24, 15),
    ("filler", 39, 15),
    ("qm", 54, 4),
    ("layers", 58, 3),
    ("e0", 61, 16),
    ("split", 77, 8),
    ("c", 85, 8),
    ("c_init", 93, 31),
    ("cell", 124, 4),
    ("d0", 128, 32),
    ("step", 160, 24),
    ("r", 184, 8),
    ("x1", 192, 31),
    ("x2", 223, 31),
    ("done", 254, 1),
    ("error", 255, 1),
)

PACKAGE_NAMES = {
    "zc": "ZC", "ncb": "NCB", "k0": "K0", "filler": "FILLER", "qm": "QM", "layers": "LAYERS",
    "e0": "E0", "split": "SPLIT", "c": "NCBLK", "c_init": "CINIT", "cell": "CELL", "d0": "D0",
    "step": "STEP", "r": "R", "x1": "X1", "x2": "X2", "done": "DONE", "error": "ERROR",
}

DYNAMIC = ("r", "x1", "x2", "done", "error")
QM_VALUES = (1, 2, 4, 6, 8)
E_MAX = 32768
WORD = 64


@dataclasses.dataclass
class Context:
    zc: int
    ncb: int
    k0: int
    filler: int
    qm: int
    layers: int
    e0: int
    split: int
    c: int
    c_init: int
    cell: int = 0
    d0: int = 0
    step: int = 0
    r: int = 0
    x1: int = 0
    x2: int = 0
    done: int = 0
    error: int = 0

    def e(self, r):
        return self.e0 if r < self.split else self.e0 + self.layers * self.qm

    def deadline(self, r):
        return (self.d0 + r * self.step) & 0xFFFFFFFF

    def armed_copy(self):
        return dataclasses.replace(self, **{name: 0 for name in DYNAMIC})


def encode(context):
    value = 0
    for name, lsb, width in FIELDS:
        field = getattr(context, name)
        if not 0 <= field < 1 << width:
            raise ValueError(f"{name} = {field} does not fit in {width} bits")
        value |= field << lsb
    return value


def decode(value):
    return Context(**{name: (value >> lsb) & ((1 << width) - 1) for name, lsb, width in FIELDS})


def refusals(context):
    """Reasons for which the APB write refuses the entry, empty if it is accepted."""
    reasons = []
    n = 66 * context.zc
    if context.qm not in QM_VALUES:
        reasons.append("qm")
    if not 1 <= context.layers <= 4:
        reasons.append("layers")
    if context.zc not in LIFTING_SIZES:
        reasons.append("zc")
    if context.ncb > n or context.ncb < WORD:
        reasons.append("ncb")
    if context.filler and not (filler_start(context.zc, context.filler) >= WORD
                               and 20 * context.zc + WORD <= context.ncb):
        reasons.append("filler")
    if context.k0 >= context.ncb:
        reasons.append("k0")
    group = context.qm * context.layers
    if context.e0 == 0 or context.e0 > E_MAX or (group and context.e0 % group):
        reasons.append("e0")
    if context.split < context.c and context.e0 + group > E_MAX:
        reasons.append("e1")
    if context.c == 0:
        reasons.append("c")
    if context.split > context.c:
        reasons.append("split")
    return reasons


def package_fields(path=PACKAGE):
    """(lsb, width) of each field as the RTL package declares them."""
    text = Path(path).read_text()
    found = {}
    for name, key in PACKAGE_NAMES.items():
        if name in ("done", "error"):
            bit = int(re.search(rf"\b{key}_BIT\s*=\s*(\d+)", text).group(1))
            found[name] = (bit, 1)
        else:
            lsb = int(re.search(rf"\b{key}_LSB\s*=\s*(\d+)", text).group(1))
            width = int(re.search(rf"\b{key}_W\s*=\s*(\d+)", text).group(1))
            found[name] = (lsb, width)
    return found
