# Scales a layout picture down to a small indexed PNG: klayout -zz -r scripts/shrink_picture.py -rd png=FILE -rd width=N
import pya

image = pya.QImage(png)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.save(png, "PNG")
