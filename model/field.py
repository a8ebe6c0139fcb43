# M31 extension arithmetic

P = (1 << 31) - 1
COMPONENT_BITS = 31
COMPONENT_MASK = (1 << COMPONENT_BITS) - 1


# Base field

def m31(value):
    return value % P


def m31_add(x, y):
    total = x + y
    return total - P if total >= P else total


def m31_neg(x):
    return P - x if x else 0


def m31_sub(x, y):
    return m31_add(x, m31_neg(y))


def m31_mul(x, y):
    # Fold bits [61:31] onto [30:0], since 2^31 = 1 mod p
    product = x * y
    folded = (product & P) + (product >> COMPONENT_BITS)
    return folded - P if folded >= P else folded


def m31_double_minus(high, low):
    return m31_sub(m31_add(high, high), low)


# Complex extension CM31 = M31[i]/(i^2 + 1)

class CM31:
    __slots__ = ("re", "im")

    def __init__(self, re=0, im=0):
        self.re = re
        self.im = im

    def __eq__(self, other):
        return isinstance(other, CM31) and self.re == other.re and self.im == other.im

    def __hash__(self):
        return hash((self.re, self.im))

    def __repr__(self):
        return f"CM31({self.re}, {self.im})"

    def __add__(self, other):
        return CM31(m31_add(self.re, other.re), m31_add(self.im, other.im))

    def __sub__(self, other):
        return CM31(m31_sub(self.re, other.re), m31_sub(self.im, other.im))

    def __neg__(self):
        return CM31(m31_neg(self.re), m31_neg(self.im))

    def __mul__(self, other):
        if isinstance(other, int):
            return CM31(m31_mul(self.re, other), m31_mul(self.im, other))

        # Karatsuba, three base products
        real_product = m31_mul(self.re, other.re)
        imag_product = m31_mul(self.im, other.im)
        cross = m31_mul(m31_add(self.re, self.im), m31_add(other.re, other.im))
        re = m31_sub(real_product, imag_product)
        im = m31_sub(cross, m31_add(real_product, imag_product))
        return CM31(re, im)

    def mul_2_plus_i(self):
        re = m31_sub(m31_add(self.re, self.re), self.im)
        im = m31_add(self.re, m31_add(self.im, self.im))
        return CM31(re, im)

    def is_canonical(self):
        return 0 <= self.re < P and 0 <= self.im < P


# Quartic extension QM31 = CM31[u]/(u^2 - 2 - i)

class QM31:
    __slots__ = ("x", "y")

    def __init__(self, x=None, y=None):
        self.x = x if x is not None else CM31()
        self.y = y if y is not None else CM31()

    @classmethod
    def from_components(cls, a, b, c, d):
        return cls(CM31(a, b), CM31(c, d))

    @classmethod
    def from_base(cls, value):
        return cls(CM31(value, 0), CM31())

    @classmethod
    def zero(cls):
        return cls()

    @classmethod
    def one(cls):
        return cls.from_base(1)

    def components(self):
        return (self.x.re, self.x.im, self.y.re, self.y.im)

    def __eq__(self, other):
        return isinstance(other, QM31) and self.x == other.x and self.y == other.y

    def __hash__(self):
        return hash((self.x, self.y))

    def __repr__(self):
        a, b, c, d = self.components()
        return f"QM31({a}, {b}, {c}, {d})"

    def __add__(self, other):
        if isinstance(other, int):
            return QM31(CM31(m31_add(self.x.re, other), self.x.im), self.y)
        return QM31(self.x + other.x, self.y + other.y)

    __radd__ = __add__

    def __sub__(self, other):
        if isinstance(other, int):
            return QM31(CM31(m31_sub(self.x.re, other), self.x.im), self.y)
        return QM31(self.x - other.x, self.y - other.y)

    def __neg__(self):
        return QM31(-self.x, -self.y)

    def __mul__(self, other):
        if isinstance(other, int):
            return QM31(self.x * other, self.y * other)

        # Karatsuba at both levels, nine base products
        low = self.x * other.x
        high = self.y * other.y
        cross = (self.x + self.y) * (other.x + other.y)
        return QM31(low + high.mul_2_plus_i(), cross - (low + high))

    __rmul__ = __mul__

    def __pow__(self, exponent):
        result = QM31.one()
        base = self
        while exponent:
            if exponent & 1:
                result = result * base
            base = base * base
            exponent >>= 1
        return result

    def double_minus(self, low):
        return self + self - low

    def is_canonical(self):
        return self.x.is_canonical() and self.y.is_canonical()

    def pack(self):
        word = 0
        for position, component in enumerate(self.components()):
            word |= component << (COMPONENT_BITS * position)
        return word

    @classmethod
    def unpack(cls, word):
        components = [(word >> (COMPONENT_BITS * position)) & COMPONENT_MASK for position in range(4)]
        return cls.from_components(*components)


QM31_BITS = 4 * COMPONENT_BITS
QM31_MASK = (1 << QM31_BITS) - 1


def pack(value):
    return value.pack()


def unpack(word):
    return QM31.unpack(word)
