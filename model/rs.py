import numpy as np

PRIMITIVE = 0x11D
PARITY = 16
MAX_ERASURES = 12
MAX_WEIGHT = 12  # 2e + f limit of the erasure decode

# GALOIS FIELD TABLES

EXP = np.zeros(512, dtype=np.int64)
LOG = np.zeros(256, dtype=np.int64)
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
EXP[255:510] = EXP[0:255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return int(EXP[(LOG[a] - LOG[b]) % 255])


def gf_inv(a):
    return gf_div(1, a)


def gf_mul_vec(values, constant):
    values = np.asarray(values, dtype=np.int64)
    if constant == 0:
        return np.zeros_like(values)
    product = EXP[(LOG[values] + LOG[constant]) % 255]
    return np.where(values == 0, 0, product)


# POLYNOMIALS, COEFFICIENT i OF x^i AT INDEX i

def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= gf_mul(a, b)
    return result


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


def _generator():
    g = [1]
    for i in range(PARITY):
        g = poly_mul(g, [int(EXP[i]), 1])
    return g


GENERATOR = _generator()


# ENCODER

def encode(messages):
    """Systematic encoder for rows of k bytes; returns rows of k + 16 bytes."""
    messages = np.atleast_2d(np.asarray(messages, dtype=np.int64))
    register = np.zeros((messages.shape[0], PARITY), dtype=np.int64)
    taps = GENERATOR[:PARITY]
    for column in range(messages.shape[1]):
        feedback = messages[:, column] ^ register[:, PARITY - 1]
        register[:, 1:] = register[:, :-1]
        register[:, 0] = 0
        for i in range(PARITY):
            register[:, i] ^= gf_mul_vec(feedback, taps[i])
    return np.concatenate([messages, register[:, ::-1]], axis=1)


def syndromes(codewords):
    """S_j = r(alpha^j), j = 0..15, for rows of received bytes."""
    codewords = np.atleast_2d(np.asarray(codewords, dtype=np.int64))
    result = np.zeros((codewords.shape[0], PARITY), dtype=np.int64)
    for column in range(codewords.shape[1]):
        for j in range(PARITY):
            result[:, j] = gf_mul_vec(result[:, j], int(EXP[j])) ^ codewords[:, column]
    return result


# DECODER

def berlekamp_massey(sequence):
    """Shortest LFSR for the sequence; returns (connection polynomial, length)."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r, value in enumerate(sequence):
        discrepancy = value
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], sequence[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        candidate = [a ^ b for a, b in zip(locator + [0] * len(update), update + [0] * len(locator))]
        candidate = candidate[:max(len(locator), len(update))]
        if 2 * length <= r:
            previous = locator
            previous_discrepancy = discrepancy
            length = r + 1 - length
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator = locator[:-1]
    return locator, length


def chien_positions(polynomial, n):
    """Positions i in 0..n-1 (power of x) where polynomial(alpha^-i) = 0."""
    positions = np.arange(n)
    total = np.zeros(n, dtype=np.int64)
    for k, coefficient in enumerate(polynomial):
        if coefficient == 0:
            continue
        exponent = (LOG[coefficient] - positions * k) % 255
        total ^= EXP[exponent]
    return [int(i) for i in positions[total == 0]]


def _derivative(polynomial):
    return [polynomial[i] if i % 2 == 1 else 0 for i in range(1, len(polynomial))]


def _forney(syndrome, locator, positions):
    omega = poly_mul(list(syndrome), locator)[:PARITY]
    derivative = _derivative(locator)
    values = []
    for i in positions:
        x = int(EXP[i % 255])
        x_inverse = gf_inv(x)
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            return None
        values.append(gf_mul(x, gf_div(poly_eval(omega, x_inverse), denominator)))
    return values


class Result:
    __slots__ = ("accepted", "decode", "corrected", "data")

    def __init__(self, accepted, decode, corrected, data):
        self.accepted = accepted    # clean or corrected
        self.decode = decode        # 0 clean, 1 errors only, 2 errors and erasures, -1 rejected
        self.corrected = corrected  # bytes changed
        self.data = data


def _apply(codeword, positions, values):
    n = len(codeword)
    data = np.array(codeword, dtype=np.int64)
    changed = 0
    for i, value in zip(positions, values):
        if value:
            data[n - 1 - i] ^= value
            changed += 1
    return data, changed


def decode(codeword, erasures=(), syndrome=None):
    """Errors-only decode, then errors-and-erasures when that fails and 1 to 12 bytes are flagged.

    erasures holds byte indices (0 = first byte). A decode is accepted only when the locator
    length is within the limit and its roots inside the codeword equal its degree.
    """
    codeword = np.asarray(codeword, dtype=np.int64)
    n = len(codeword)
    if syndrome is None:
        syndrome = syndromes(codeword)[0]
    syndrome = [int(s) for s in syndrome]
    if not any(syndrome):
        return Result(True, 0, 0, codeword.copy())

    # Errors only
    locator, length = berlekamp_massey(syndrome)
    if length <= PARITY // 2 and poly_degree(locator) == length:
        positions = chien_positions(locator, n)
        if len(positions) == length:
            values = _forney(syndrome, locator, positions)
            if values is not None:
                data, changed = _apply(codeword, positions, values)
                return Result(True, 1, changed, data)

    # Errors and erasures
    flagged = sorted(set(int(e) for e in erasures))
    count = len(flagged)
    if 1 <= count <= MAX_ERASURES:
        gamma = [1]
        for index in flagged:
            gamma = poly_mul(gamma, [1, int(EXP[(n - 1 - index) % 255])])
        modified = poly_mul(syndrome, gamma)[:PARITY]
        locator, length = berlekamp_massey(modified[count:])
        if poly_degree(locator) == length and 2 * length + count <= MAX_WEIGHT:
            psi = poly_mul(locator, gamma)
            positions = chien_positions(psi, n)
            if len(positions) == poly_degree(psi):
                values = _forney(syndrome, psi, positions)
                if values is not None:
                    data, changed = _apply(codeword, positions, values)
                    return Result(True, 2, changed, data)

    return Result(False, -1, 0, codeword.copy())
