# scales a layout picture for the documents; run as klayout -b -r with
# -rd src=, dst= and width=
import pya

image = pya.QImage(src)
if image.isNull():
    raise SystemExit(f"scale_image: cannot read {src}")
scaled = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not scaled.save(dst, "PNG"):
    raise SystemExit(f"scale_image: cannot write {dst}")
