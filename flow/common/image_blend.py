# ============================================================================
# image_blend.py  Supply grid laid dimmed over a layout picture
# ============================================================================
# Run as: klayout -zz -r flow/common/image_blend.py -rd layout=NAME.png
#         -rd grid=NAME_grid.png -rd opacity=0.2 -rd out=OUT.png

import pya

layout_image = pya.QImage(layout)
grid_image = pya.QImage(grid)
if layout_image.isNull() or grid_image.isNull():
    raise RuntimeError(f"cannot read {layout} or {grid}")
if layout_image.size() != grid_image.size():
    raise RuntimeError(f"{layout} and {grid} differ in size")

# Black is the grid view's background, so it is made transparent before
# the grid is painted over the layout.
mask = grid_image.createMaskFromColor(0xFF000000, pya.Qt.MaskOutColor)
grid_image = grid_image.convertToFormat(pya.QImage.Format_ARGB32)
grid_image.setAlphaChannel(mask)

painter = pya.QPainter(layout_image)
painter.setOpacity(float(opacity))
painter.drawImage(0, 0, grid_image)
painter.end()

if not layout_image.convertToFormat(pya.QImage.Format_RGB32).save(out):
    raise RuntimeError(f"cannot write {out}")
