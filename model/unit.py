# Inner-sumcheck unit model

from field import P, QM31, m31_double_minus, m31_sub

COLUMNS = 1024
ROWS = 1024
ROUNDS = 10
TAG_A, TAG_B, TAG_C = 0, 1, 2
TAG_NAMES = ("A", "B", "C")


class ModelError(Exception):
    pass


def extrapolate(low, high):
    if isinstance(low, int):
        return m31_double_minus(high, low)
    return high.double_minus(low)


def fold_pair(low, high, challenge):
    if isinstance(low, int):
        return challenge * m31_sub(high, low) + low
    return low + challenge * (high - low)


class Unit:
    def __init__(self, fault_round=None):
        # Corrupt one entry of this round's M fold, to show that the checks catch it
        self.fault_round = fault_round
        self.start()

    def start(self):
        self.weights = []
        self.rho = None
        self.rho_squared = None
        self.witness = []
        self.accumulators = [QM31.zero() for _ in range(COLUMNS)]
        self.tag = TAG_A
        self.tag_counts = [0, 0, 0]
        self.scale_phases = 0
        self.window_closed = False
        self.round = 0
        self.sums = None
        self.table_m = None
        self.table_z = None
        self.final_m = None
        self.final_z = None

    # Load

    def load_weight(self, value):
        if len(self.weights) >= ROWS:
            raise ModelError("weight after the 1,024th")
        self.weights.append(value)

    def load_rho(self, value):
        if self.rho is not None:
            raise ModelError("second rho")
        self.rho = value
        self.rho_squared = value * value

    def load_witness(self, low, high):
        if len(self.witness) >= COLUMNS:
            raise ModelError("witness beat after the 512th")
        if not (0 <= low < P and 0 <= high < P):
            raise ModelError("witness value not canonical")
        self.witness.extend((low, high))

    def load_done(self):
        return len(self.weights) == ROWS and self.rho is not None and len(self.witness) == COLUMNS

    # Accumulate

    def scale(self, steps):
        factor = self.rho if steps == 1 else self.rho_squared
        self.weights = [weight * factor for weight in self.weights]
        self.scale_phases += 1

    def add_nonzero(self, tag, row, column, value, last):
        if not self.load_done():
            raise ModelError("nonzero before the load is complete")
        if self.window_closed:
            raise ModelError("nonzero after the last flag")
        if tag not in (TAG_A, TAG_B, TAG_C):
            raise ModelError(f"reserved tag {tag}")
        if tag < self.tag:
            raise ModelError(f"tag {TAG_NAMES[tag]} after {TAG_NAMES[self.tag]}")
        if not 0 <= value < P:
            raise ModelError("matrix value not canonical")

        # Scale weights to eq * rho^tag on a tag change
        if tag > self.tag:
            self.scale(tag - self.tag)
            self.tag = tag

        self.accumulators[column] = self.accumulators[column] + self.weights[row] * value
        self.tag_counts[tag] += 1

        if last:
            self.window_closed = True
            self.table_m = list(self.accumulators)
            self.table_z = list(self.witness)
            self.round = 1

    # Rounds

    def round_sums(self):
        if not self.window_closed or self.round == 0 or self.round > ROUNDS:
            raise ModelError("round sums outside the rounds")
        if self.sums is not None:
            return self.sums

        sum_low = QM31.zero()
        sum_high = QM31.zero()
        sum_two = QM31.zero()
        for k in range(len(self.table_m) // 2):
            m_low, m_high = self.table_m[2 * k], self.table_m[2 * k + 1]
            z_low, z_high = self.table_z[2 * k], self.table_z[2 * k + 1]
            sum_low = sum_low + m_low * z_low
            sum_high = sum_high + m_high * z_high
            sum_two = sum_two + extrapolate(m_low, m_high) * extrapolate(z_low, z_high)

        self.sums = (sum_low, sum_high, sum_two)
        return self.sums

    def fold(self, challenge):
        if self.sums is None:
            raise ModelError("challenge before the round sums")

        half = len(self.table_m) // 2
        folded_m = [fold_pair(self.table_m[2 * k], self.table_m[2 * k + 1], challenge) for k in range(half)]
        folded_z = [fold_pair(self.table_z[2 * k], self.table_z[2 * k + 1], challenge) for k in range(half)]
        if self.round == self.fault_round:
            folded_m[0] = folded_m[0] + 1

        self.table_m = folded_m
        self.table_z = folded_z
        self.sums = None
        if self.round == ROUNDS:
            self.final_m = folded_m[0]
            self.final_z = folded_z[0]
        self.round += 1

