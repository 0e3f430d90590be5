"""Functional model of abutted Barbtail-DPU strips joined by their boundary links and result chain."""

from barbtail_model import Barbtail, pass_through


class FrameInput:
    """Pixels of one frame for every strip, with the register writes made before its depth_sof."""

    def __init__(self, pixels, writes=None, cuts=None):
        self.pixels = pixels
        self.writes = writes or {}
        self.cuts = cuts or {}


class Row:
    """Strips west to east; each takes the boundary records and chain words of the one to its west."""

    def __init__(self, count=4):
        self.strips = [Barbtail() for _ in range(count)]
        self.west_inputs = []

    def run(self, frames, west_records=(), west_words=(), edit=None):
        records = list(west_records)
        words = list(west_words)
        for index, strip in enumerate(self.strips):
            if edit is not None:
                records, words = edit(index, records, words)
            self.west_inputs.append((records, words))
            strip.offer_west_records(records)
            for frame in frames:
                for address, data in frame.writes.get(index, ()):
                    strip.write(address, data)
                strip.run_frame(frame.pixels[index], frame.cuts.get(index))
            strip.east_words = pass_through(words) + [word for packet in strip.local_packets for word in packet]
            records = strip.east_bnd
            words = strip.east_words
        return self.strips[-1]
