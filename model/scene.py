"""Synthetic depth scenes for a 1024-column time-of-flight frame."""

import math
import random

FRAME_COLUMNS = 1024
FULL_ROWS = 1024
FOCAL = 500.0
CENTRE = 512.0
HALF_STEP = 16777
HALO = 3
STRIP_OWNED = 256
STRIP_COLUMNS = 262
SATURATED_VALUES = (32768, 40000, 65535)


def pitch_matrix(degrees):
    """Q1.14 world-from-camera matrix of a camera pitched down (world y points down)."""
    c = round(math.cos(math.radians(degrees)) * 16384)
    s = round(math.sin(math.radians(degrees)) * 16384)
    return [[16384, 0, 0], [0, c, s], [0, -s, c]]


def ku0(strip):
    return (STRIP_OWNED * strip - HALO - FRAME_COLUMNS // 2) * 2 * HALF_STEP


def kv0(first_row):
    return (first_row - FULL_ROWS // 2) * 2 * HALF_STEP


def centred_band(rows):
    return FULL_ROWS // 2 - rows // 2


class Box:
    def __init__(self, low, high):
        self.low = low
        self.high = high

    def hit(self, direction):
        near = 0.0
        far = math.inf
        for low, high, step in zip(self.low, self.high, direction):
            if step == 0.0:
                if not low <= 0.0 <= high:
                    return None
                continue
            t0 = low / step
            t1 = high / step
            if t0 > t1:
                t0, t1 = t1, t0
            if t0 > near:
                near = t0
            if t1 < far:
                far = t1
        if near > far or near <= 0.0:
            return None
        return near


class Plane:
    """Solid half space beyond the plane axis = offset, seen from the camera at the origin."""

    def __init__(self, axis, offset):
        self.axis = axis
        self.offset = offset

    def hit(self, direction):
        step = direction[self.axis]
        if step == 0.0 or (self.offset > 0) != (step > 0):
            return None
        return self.offset / step


class Scene:
    """Solids in world coordinates (x right, y down, z forward, mm) around a camera at the origin."""

    def __init__(self, pitch=0.0, solids=()):
        self.pitch = pitch
        self.solids = list(solids)
        c = math.cos(math.radians(pitch))
        s = math.sin(math.radians(pitch))
        self.rotation = [[1.0, 0.0, 0.0], [0.0, c, s], [0.0, -s, c]]

    def depth(self, column, row):
        u = (column - CENTRE) / FOCAL
        v = (row - CENTRE) / FOCAL
        rotation = self.rotation
        direction = (rotation[0][0] * u + rotation[0][1] * v + rotation[0][2],
                     rotation[1][0] * u + rotation[1][1] * v + rotation[1][2],
                     rotation[2][0] * u + rotation[2][1] * v + rotation[2][2])
        nearest = None
        for solid in self.solids:
            t = solid.hit(direction)
            if t is not None and (nearest is None or t < nearest):
                nearest = t
        return nearest


def indoor_scene(pitch=20.0, camera_height=1000.0):
    """Floor, a side wall, a back wall, a box on the floor and a raised step on the right."""
    floor = camera_height
    return Scene(pitch, [
        Plane(1, floor),
        Plane(0, -1600.0),
        Plane(2, 5200.0),
        Box((100.0, floor - 450.0, 1800.0), (700.0, floor + 1.0, 2400.0)),
        Box((900.0, floor - 180.0, 3000.0), (4000.0, floor + 1.0, 5201.0)),
    ])


def tilted_plane_scene(normal, distance):
    """A plane with the given camera-frame normal, at the given distance along the optical axis."""
    length = math.sqrt(sum(v * v for v in normal))
    unit = [v / length for v in normal]

    class TiltedPlane:
        def hit(self, direction):
            along = sum(u * d for u, d in zip(unit, direction))
            if along <= 0.0:
                return None
            return distance * unit[2] / along

    return Scene(0.0, [TiltedPlane()])


def strip_columns(strips):
    """Frame columns that the given strips read, halo included."""
    return range(max(0, STRIP_OWNED * min(strips) - HALO),
                 min(FRAME_COLUMNS, STRIP_OWNED * max(strips) + STRIP_OWNED + HALO))


def render(scene, first_row, rows, seed=1, noise=3.0, invalid=0.003, saturated=0.0005, columns=None):
    """Wire depths (16 bit, 0 invalid) of rows first_row.. of the full frame; columns not asked for are 0."""
    generator = random.Random(seed)
    columns = columns or range(FRAME_COLUMNS)
    frame = []
    for row in range(first_row, first_row + rows):
        line = [0] * columns.start
        for column in columns:
            distance = scene.depth(column, row)
            draw = generator.random()
            jitter = generator.gauss(0.0, noise) if noise else 0.0
            if distance is None or draw < invalid:
                line.append(0)
            elif draw > 1.0 - saturated:
                line.append(SATURATED_VALUES[int(draw * 1e6) % len(SATURATED_VALUES)])
            else:
                line.append(min(max(int(round(distance + jitter)), 1), 32767))
        line.extend([0] * (FRAME_COLUMNS - columns.stop))
        frame.append(line)
    return frame


def strip_pixels(frame, strip):
    """Raster pixels of one strip, 262 columns a row; halo columns outside the frame are 0."""
    first = STRIP_OWNED * strip - HALO
    pixels = []
    for line in frame:
        for column in range(first, first + STRIP_COLUMNS):
            pixels.append(line[column] if 0 <= column < FRAME_COLUMNS else 0)
    return pixels
