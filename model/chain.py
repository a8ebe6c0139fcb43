# Unit row and port beats

from field import QM31, QM31_MASK
from unit import ROUNDS, ModelError, Unit

BEAT_START = 1
BEAT_WEIGHT = 2
BEAT_RHO = 3
BEAT_CHALLENGE = 4
BEAT_TYPE_SHIFT = 124

RSUM_PROOF_SHIFT = 126
RSUM_INDEX_SHIFT = 124
RSUM_BEATS_PER_ROUND = 3

STREAM_KIND_SHIFT = 62
STREAM_NONZERO = 0
STREAM_WITNESS = 1
FIELD_MASK = (1 << 31) - 1


# Broadcast beats

def broadcast_beat(beat_type, payload):
    return (beat_type << BEAT_TYPE_SHIFT) | payload


def start_beat(proof):
    return broadcast_beat(BEAT_START, proof & 3)


def weight_beat(value):
    return broadcast_beat(BEAT_WEIGHT, value.pack())


def rho_beat(value):
    return broadcast_beat(BEAT_RHO, value.pack())


def challenge_beat(value):
    return broadcast_beat(BEAT_CHALLENGE, value.pack())


def decode_broadcast(beat):
    return beat >> BEAT_TYPE_SHIFT, beat & QM31_MASK


def unpack_canonical(word):
    value = QM31.unpack(word)
    if not value.is_canonical():
        raise ModelError(f"component equal to p in {word:031x}")
    return value


# Round-sum beats

def rsum_beat(proof, index, value):
    return (proof << RSUM_PROOF_SHIFT) | (index << RSUM_INDEX_SHIFT) | value.pack()


def decode_rsum(beat):
    proof = beat >> RSUM_PROOF_SHIFT
    index = (beat >> RSUM_INDEX_SHIFT) & 3
    return proof, index, unpack_canonical(beat & QM31_MASK)


# Nonzero-stream beats

def witness_beat(low, high):
    return (STREAM_WITNESS << STREAM_KIND_SHIFT) | (high << 31) | low


def nonzero_beat(tag, last, row, column, value):
    return (tag << 52) | (int(last) << 51) | (row << 41) | (column << 31) | value


def decode_stream(beat):
    kind = beat >> STREAM_KIND_SHIFT
    if kind == STREAM_WITNESS:
        return kind, (beat & FIELD_MASK, (beat >> 31) & FIELD_MASK)
    if kind == STREAM_NONZERO:
        tag = (beat >> 52) & 3
        last = bool((beat >> 51) & 1)
        row = (beat >> 41) & 0x3FF
        column = (beat >> 31) & 0x3FF
        value = beat & FIELD_MASK
        return kind, (tag, last, row, column, value)
    raise ModelError(f"reserved stream kind {kind}")


# One instance at its ports

class Instance:
    def __init__(self, east_end=False, fault_round=None):
        self.unit = Unit(fault_round)
        self.east_end = east_end
        self.proof = None

    def take_broadcast(self, beat):
        beat_type, payload = decode_broadcast(beat)
        if beat_type == BEAT_START:
            self.proof = payload & 3
            self.unit.start()
        elif self.proof is None:
            raise ModelError("broadcast beat before START")
        elif beat_type == BEAT_WEIGHT:
            self.unit.load_weight(unpack_canonical(payload))
        elif beat_type == BEAT_RHO:
            self.unit.load_rho(unpack_canonical(payload))
        elif beat_type == BEAT_CHALLENGE:
            self.unit.fold(unpack_canonical(payload))
        else:
            raise ModelError(f"reserved broadcast type {beat_type}")

    def take_stream(self, beat):
        kind, fields = decode_stream(beat)
        if kind == STREAM_WITNESS:
            low, high = fields
            self.unit.load_witness(low, high)
        else:
            tag, last, row, column, value = fields
            self.unit.add_nonzero(tag, row, column, value, last)

    def round_beats(self, east_beats):
        """Adds this unit's round sums to the east beats and returns the three west beats."""
        sums = self.unit.round_sums()

        if self.east_end:
            incoming = [QM31.zero()] * RSUM_BEATS_PER_ROUND
        else:
            # Drop beats of other proofs, as the FIFO head does
            current = [beat for beat in east_beats if beat >> RSUM_PROOF_SHIFT == self.proof]
            if len(current) != RSUM_BEATS_PER_ROUND:
                raise ModelError(f"{len(current)} east beats for proof {self.proof}")
            incoming = []
            for expected, beat in enumerate(current):
                _proof, index, value = decode_rsum(beat)
                if index != expected:
                    raise ModelError(f"east beat index {index}, expected {expected}")
                incoming.append(value)

        return [rsum_beat(self.proof, index, incoming[index] + sums[index]) for index in range(RSUM_BEATS_PER_ROUND)]

    def final(self):
        return self.unit.final_m, self.unit.final_z


# Row of abutted instances, index 0 at the west end

class Row:
    def __init__(self, count, east_end=True, fault_round=None):
        self.instances = [Instance(east_end and index == count - 1, fault_round) for index in range(count)]

    def broadcast(self, beat):
        for instance in self.instances:
            instance.take_broadcast(beat)

    def stream(self, index, beats):
        for beat in beats:
            self.instances[index].take_stream(beat)

    def round(self, east_beats=None):
        beats = east_beats
        for instance in reversed(self.instances):
            beats = instance.round_beats(beats)
        return beats

    def run(self, load_beats, streams, challenge_beats, east_beats=None):
        """Runs one proof and returns the 30 round-sum beats leaving the west end."""
        if len(challenge_beats) != ROUNDS:
            raise ModelError("ten challenges are needed")

        for beat in load_beats:
            self.broadcast(beat)
        for index, beats in enumerate(streams):
            self.stream(index, beats)

        west_beats = []
        for round_index in range(ROUNDS):
            east_round = None
            if east_beats is not None:
                first = RSUM_BEATS_PER_ROUND * round_index
                east_round = east_beats[first:first + RSUM_BEATS_PER_ROUND]
            west_beats.extend(self.round(east_round))
            self.broadcast(challenge_beats[round_index])

        return west_beats

    def finals(self):
        return [instance.final() for instance in self.instances]

