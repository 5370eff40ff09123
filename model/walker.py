from rate_match import BEAT_LANES, e_index, first_virtual_index


class LaneWalker:
    """One input lane: its position in the circular buffer and its advance per beat.

    The position is kept as a physical position and moved by an advance taken
    mod (Ncb - F).  The next position is one of a few candidate sums, chosen by
    comparing the current position with thresholds from the descriptor, as the
    one-cycle hardware recurrence does.
    """

    def __init__(self, desc, lane):
        self.desc = desc
        self.lane = lane
        self.stream = lane % desc.qm
        virtual = (first_virtual_index(desc) + e_index(desc, lane)) % desc.m
        if virtual < desc.filler_start:
            self.position = virtual
        else:
            self.position = virtual + desc.filler

    def advance(self):
        desc = self.desc
        rows = desc.e // desc.qm
        if desc.qm == 6:
            if self.stream < 2:
                step = 4 * rows + 2
            else:
                step = 3 - 2 * rows
            self.stream = (self.stream + 4) % 6
        else:
            step = BEAT_LANES // desc.qm
        self.position = self.next_position(step % desc.m)

    def next_position(self, step):
        desc = self.desc
        position = self.position
        fs = desc.filler_start
        m = desc.m

        # before the filler range: virtual index equals position
        if position < fs:
            if position + step < fs:
                return position + step
            if position + step < m:
                return position + step + desc.filler
            return position + step - m

        # after the filler range: wrap at ncb, then skip the filler again
        if position + step < desc.ncb:
            return position + step
        wrapped = position + step - desc.ncb
        if wrapped < fs:
            return wrapped
        return wrapped + desc.filler


def walker_positions(desc):
    walkers = [LaneWalker(desc, lane) for lane in range(BEAT_LANES)]
    result = []
    for beat in range(desc.beats):
        for walker in walkers:
            if beat * BEAT_LANES + walker.lane < desc.e:
                result.append(walker.position)
        for walker in walkers:
            walker.advance()
    return result
