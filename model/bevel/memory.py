# DPB memory image and read addresses

from dataclasses import dataclass

import numpy as np

from . import codec

PAGE = 4096
SLOT_BYTES = 128
BEAT_BYTES = 16
ADDRESS_BITS = 40


@dataclass(frozen=True)
class StreamConfig:
    """Register values of one stream (PIC_SIZE fields and 4 KB units)."""
    width_m1: int
    height_m1: int
    dpb_base: int
    slot_stride: int
    chroma_offset: int
    lenmap_offset: int
    row_pages: int

    @property
    def width(self):
        return 4 * (self.width_m1 + 1)

    @property
    def height(self):
        return 4 * (self.height_m1 + 1)


def block_columns(config, plane):
    return config.width // codec.COLUMNS


def block_rows(config, plane):
    rows = config.height if plane == 0 else config.height // 2
    return rows // codec.ROWS


def slot_base(config, ref):
    return config.dpb_base * PAGE + ref * config.slot_stride * PAGE


def plane_base(config, ref, plane):
    return slot_base(config, ref) + (config.chroma_offset * PAGE if plane else 0)


def block_address(config, ref, plane, bx, by):
    if bx >= 32 * config.row_pages:
        raise ValueError(f"block column {bx} beyond ROW_PAGES {config.row_pages}")
    address = plane_base(config, ref, plane) + by * config.row_pages * PAGE + bx * SLOT_BYTES
    if address >> ADDRESS_BITS:
        raise ValueError("address exceeds 40 bits")
    return address


def length_map_location(config, ref, plane, bx, by):
    """Return (address of the map beat, nibble index) of a compressed block."""
    base = slot_base(config, ref)
    offset = block_address(config, ref, plane, bx, by) - base
    address = base + config.lenmap_offset * PAGE + (offset >> 12) * BEAT_BYTES
    return address, (offset >> 7) & 31


@dataclass(frozen=True)
class Read:
    address: int
    arlen: int
    arsize: int = 4
    arburst: int = 1


def miss_read(config, kind, ref, plane, ux, uy, beats):
    """Return the AXI read of a miss with the fields of the miss port.

    A block miss (kind 0) names the compressed block (ux, uy) and its length
    in beats. A length miss (kind 1) reads the map beat that covers it, and
    ux[4:0] and beats are ignored.
    """
    if kind == 0:
        if not 1 <= beats <= codec.MAX_BEATS:
            raise ValueError(f"block miss of {beats} beats")
        return Read(block_address(config, ref, plane, ux, uy), beats - 1)
    address, _ = length_map_location(config, ref, plane, ux & ~31, uy)
    return Read(address, 0)


def compressed_block(samples, bx, by):
    """Cut compressed block (bx, by) out of a plane's sample rows."""
    return samples[codec.ROWS * by:codec.ROWS * (by + 1), codec.COLUMNS * bx:codec.COLUMNS * (bx + 1)]


class Image:
    """Sparse memory of 16-byte beats keyed by address."""

    def __init__(self):
        self.beats = {}

    def write(self, address, values):
        for n, value in enumerate(values):
            key = address + BEAT_BYTES * n
            if key in self.beats:
                raise ValueError(f"address {key:#x} written twice")
            self.beats[key] = value

    def read(self, address, count=1):
        if address % BEAT_BYTES:
            raise ValueError("read not aligned to a beat")
        return [self.beats.get(address + BEAT_BYTES * n, 0) for n in range(count)]

    def byte(self, address):
        beat = self.beats.get(address & ~(BEAT_BYTES - 1), 0)
        return (beat >> (8 * (address % BEAT_BYTES))) & 0xFF


def check_config(config):
    if config.width % 16 or config.height % 8:
        raise ValueError("picture size must be a multiple of 16 x 8")
    if block_columns(config, 0) > 32 * config.row_pages:
        raise ValueError("ROW_PAGES too small for the picture width")


def build_image(config, pictures):
    """Return the Image of every slot in pictures (a dict from ref to Picture).

    Each compressed block takes its 128-byte slot, padded with zero beats,
    and every map beat is written whole.
    """
    check_config(config)
    image = Image()
    for ref, picture in sorted(pictures.items()):
        if picture.luma.shape != (config.height, config.width):
            raise ValueError(f"slot {ref} picture does not match PIC_SIZE")
        if picture.chroma.shape != (config.height // 2, config.width):
            raise ValueError(f"slot {ref} chroma does not match PIC_SIZE")
        maps = {}
        for plane, samples in ((0, picture.luma), (1, picture.chroma)):
            for by in range(block_rows(config, plane)):
                for bx in range(block_columns(config, plane)):
                    beats = codec.encode_beats(compressed_block(samples, bx, by))
                    padded = beats + [0] * (SLOT_BYTES // BEAT_BYTES - len(beats))
                    image.write(block_address(config, ref, plane, bx, by), padded)
                    address, nibble = length_map_location(config, ref, plane, bx, by)
                    maps[address] = maps.get(address, 0) | (len(beats) << (4 * nibble))
        for address, value in maps.items():
            image.write(address, [value])
    return image


def fetch_block(image, config, ref, plane, bx, by):
    """Read a block the way the pipe does: map beat first, then the burst."""
    map_address, nibble = length_map_location(config, ref, plane, bx, by)
    beats = codec.length_from_map(image.read(map_address)[0], nibble)
    return codec.decode(image.read(block_address(config, ref, plane, bx, by), beats))


def plane_samples(picture, plane):
    return picture.luma if plane == 0 else picture.chroma


def unpack_plane(image, config, ref, plane):
    rows = block_rows(config, plane) * codec.ROWS
    columns = block_columns(config, plane) * codec.COLUMNS
    samples = np.zeros((rows, columns), dtype=np.uint8)
    for by in range(block_rows(config, plane)):
        for bx in range(block_columns(config, plane)):
            samples[codec.ROWS * by:codec.ROWS * (by + 1),
                    codec.COLUMNS * bx:codec.COLUMNS * (bx + 1)] = fetch_block(image, config, ref, plane, bx, by)
    return samples
