"""Functional model of abutted Barbtail-DPU strips joined by their boundary links and result chain."""

from collections import deque

from barbtail_model import (Barbtail, LINK_DEAD, LINK_IDLE, LINK_LIVE, LINK_WAIT_FIRST, PACKET_RESTART,
                            RECORD_RESTART, RESTART_RECORD, header, pass_through)


class FrameInput:
    """Pixels of one frame for every strip, with the register writes made before its depth_sof.

    A strip whose pixels are None does not run the frame.
    """

    def __init__(self, pixels, writes=None, cuts=None):
        self.pixels = pixels
        self.writes = writes or {}
        self.cuts = cuts or {}


class HeldRestart(int):
    """A restart record that reaches its east neighbour only after that neighbour's current frame has ended."""


class RowStrip(Barbtail):
    """One instance of a row, with core resets between frames and the arrival of its west restart records.

    A core reset clears the counters, the frame number and the link state, keeps the committed set (the core
    fetches a fresh copy of it), the sticky status bits and the frame indices, and sends a restart record and
    a restart header that carries the committed CHAIN_ID. The reset comes between frames, once every frame
    admitted before it has run and its first-row record has been taken east, so the restart record counts no
    dropped frame. Its restart record is held until the east neighbour has ended the frame it is in.

    Restart records that wait at the head of the west queue when a frame begins reached the instance between
    frames. They move the west index by their counts before the frame decides whether it begins dead. Only
    late_west_restart, set when the west instance left its power-up reset after this one had begun that
    frame, makes the restart record arrive in WAIT_FIRST, where with PAIR_EN at 1 the frame runs without pairs
    and counts a lost link, and the west's first-row record of that frame is then taken and dropped.
    """

    def __init__(self):
        super().__init__()
        self.late_west_restart = False

    def core_reset(self):
        self.frame_number = 0
        self.frame_count = 0
        self.lost_links = 0
        self.dropped_points = 0
        self.early_sofs = 0
        self.link_state = LINK_IDLE
        self.late_west_restart = False
        self.east_bnd.append(HeldRestart(RESTART_RECORD))
        self.local_packets.append([header(PACKET_RESTART, self.committed.chain_id, 0, 0, 0)])

    def next_west_record(self):
        if not self.west_records or isinstance(self.west_records[0], HeldRestart):
            return None
        return self.west_records[0]

    def restart_ends_pairing(self):
        return self.link_state in (LINK_WAIT_FIRST, LINK_LIVE)

    def pair_frame(self, own_records, config):
        pairs = []
        fifo = deque()
        late = self.late_west_restart
        self.late_west_restart = False
        waiting = []
        while self.west_records and self.west_records[0] >> 22 == RECORD_RESTART:
            waiting.append(self.west_records.popleft())
        for record in waiting if not late else []:
            self.take_restart(record)
        self.begin_link(config)
        for record in waiting if late else []:
            self.take_restart(record)
            if config.pair_enable and self.link_state == LINK_WAIT_FIRST:
                self.lose_link(fifo)
        for row, own in enumerate(own_records):
            if config.pair_enable and self.link_state != LINK_DEAD:
                fifo.append((row, own))
            self.drain_link(fifo, pairs, config)
            # the frame ends once its last own record is paired, so the next west record waits for the
            # next frame
            if row == len(own_records) - 1 and not fifo and self.link_state == LINK_LIVE:
                break
        if self.link_state == LINK_LIVE and fifo:
            raise RuntimeError("west and own rows of frame %d do not match" % self.frame_number)
        self.link_state = LINK_IDLE
        return pairs


class Row:
    """Strips west to east; each takes the boundary records and chain words of the one to its west.

    resets maps a strip to the frames before which its core is reset, with every earlier frame of the row
    finished. late holds the strips that leave their power-up reset only after their east neighbour has
    begun its first frame. A late strip has taken the writes of its first frame, COMMIT included, by then,
    so its restart header carries that CHAIN_ID.
    """

    def __init__(self, count=4):
        self.strips = [RowStrip() for _ in range(count)]
        self.west_inputs = []

    def run(self, frames, west_records=(), west_words=(), edit=None, resets=None, late=()):
        resets = resets or {}
        records = list(west_records)
        words = list(west_words)
        for index, strip in enumerate(self.strips):
            if edit is not None:
                records, words = edit(index, records, words)
            self.west_inputs.append((records, words))
            strip.late_west_restart = index - 1 in late
            strip.offer_west_records(records)
            for number, frame in enumerate(frames):
                if number in resets.get(index, ()):
                    strip.core_reset()
                for address, data in frame.writes.get(index, ()):
                    strip.write(address, data)
                if number == 0 and index in late:
                    strip.local_packets[0] = [header(PACKET_RESTART, strip.committed.chain_id, 0, 0, 0)]
                if frame.pixels[index] is not None:
                    strip.run_frame(frame.pixels[index], frame.cuts.get(index))
            strip.east_words = pass_through(words) + [word for packet in strip.local_packets for word in packet]
            records = strip.east_bnd
            words = strip.east_words
        return self.strips[-1]

