#!/usr/bin/env python3
"""Layout picture as an 8-bit palette PNG"""

import struct
import sys
import zlib

import numpy as np

COLOURS = 256
SOFTWARE = "OpenROAD save_image, palette by scripts/png_palette.py"


def fail(text):
    sys.exit(f"png palette: FAIL, {text}")


def read_ppm(path):
    """Return the pixels of a binary PPM as a (height, width, 3) array."""
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # Read the header fields
    fields = []
    at = 0
    while len(fields) < 4:
        while at < len(data) and data[at : at + 1].isspace():
            at += 1
        if data[at : at + 1] == b"#":
            at = data.find(b"\n", at)
            if at < 0:
                break
            continue
        end = at
        while end < len(data) and not data[end : end + 1].isspace():
            end += 1
        if end == at:
            break
        fields.append(data[at:end])
        at = end
    if len(fields) < 4 or fields[0] != b"P6":
        fail(f"{path} is not a binary PPM")
    try:
        width, height, top = (int(field) for field in fields[1:])
    except ValueError:
        fail(f"{path} has a header that does not parse")
    if top != 255 or width <= 0 or height <= 0:
        fail(f"{path} is {width} x {height} with maximum {top}, not 8-bit RGB")

    pixels = data[at + 1 :]
    size = width * height * 3
    if len(pixels) < size:
        fail(f"{path} ends after {len(pixels)} of {size} pixel bytes")
    return np.frombuffer(pixels[:size], dtype=np.uint8).reshape(height, width, 3)


def median_cut(colours, weights, count):
    """Split the weighted colours into at most count boxes and return their means."""
    boxes = [np.arange(len(colours))]
    while len(boxes) < count:
        # Split the box with the widest channel, weighted by its pixels
        best = None
        for number, box in enumerate(boxes):
            if len(box) < 2:
                continue
            spread = colours[box].max(axis=0) - colours[box].min(axis=0)
            score = spread.max() * np.sqrt(weights[box].sum())
            if spread.max() > 0 and (best is None or score > best[0]):
                best = (score, number, int(spread.argmax()))
        if best is None:
            break
        _, number, channel = best
        box = boxes.pop(number)
        box = box[np.argsort(colours[box, channel], kind="stable")]
        cumulative = np.cumsum(weights[box])
        cut = int(np.searchsorted(cumulative, cumulative[-1] / 2)) + 1
        cut = min(max(cut, 1), len(box) - 1)
        boxes += [box[:cut], box[cut:]]

    palette = np.empty((len(boxes), 3))
    for number, box in enumerate(boxes):
        palette[number] = np.average(colours[box], axis=0, weights=weights[box])
    return np.clip(np.rint(palette), 0, 255).astype(np.uint8)


def quantize(pixels):
    """Return the palette and the index of every pixel."""
    flat = pixels.reshape(-1, 3).astype(np.int64)

    # Gather the pixels in bins of 5 bits a channel
    keys = (flat[:, 0] >> 3) << 10 | (flat[:, 1] >> 3) << 5 | (flat[:, 2] >> 3)
    counts = np.bincount(keys, minlength=1 << 15)
    used = np.flatnonzero(counts)
    means = np.stack(
        [np.bincount(keys, weights=flat[:, channel], minlength=1 << 15)[used] for channel in range(3)],
        axis=1,
    ) / counts[used, None]

    if len(used) <= COLOURS:
        palette = np.clip(np.rint(means), 0, 255).astype(np.uint8)
        nearest = np.arange(len(used))
    else:
        palette = median_cut(means, counts[used].astype(float), COLOURS)
        colours = palette.astype(float)
        distance = (colours**2).sum(axis=1)[None, :] - 2 * means @ colours.T
        nearest = distance.argmin(axis=1)

    lookup = np.zeros(1 << 15, dtype=np.uint8)
    lookup[used] = nearest
    return palette, lookup[keys].reshape(pixels.shape[:2])


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, palette, indices):
    height, width = indices.shape
    rows = np.zeros((height, width + 1), dtype=np.uint8)
    rows[:, 1:] = indices
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", palette.tobytes())
    png += chunk(b"tEXt", b"Software\x00" + SOFTWARE.encode("latin-1"))
    png += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    png += chunk(b"IEND", b"")
    try:
        with open(path, "wb") as file:
            file.write(png)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")
    return len(png)


def main():
    if len(sys.argv) != 3:
        fail("usage: png_palette.py PICTURE.ppm PICTURE.png")
    source, target = sys.argv[1:]
    pixels = read_ppm(source)
    palette, indices = quantize(pixels)
    size = write_png(target, palette, indices)
    height, width = indices.shape
    print(f"png palette: {target}, {width} x {height} pixels, {len(palette)} colours, {size / 1024:.0f} KiB")


if __name__ == "__main__":
    main()
