"""Shrink a layout picture of the flow for a run record: 900 pixels wide
and 128 colours, so that the record's picture stays small in the
repository. Pillow comes with matplotlib (requirements.txt), whose names
``make signoff`` checks as module names. Usage: record_picture.py
SOURCE.png RECORD.png"""
import sys

from PIL import Image

WIDTH = 900


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, record = sys.argv[1:]
    image = Image.open(source).convert("RGB")
    width, height = image.size
    image = image.resize((WIDTH, round(height * WIDTH / width)), Image.LANCZOS)
    image.quantize(colors=128).save(record, optimize=True)


if __name__ == "__main__":
    main()
