# Scales a layout picture down to a small indexed PNG for the documents
# (run by klayout -zz -r, with source, target and width given by -rd)
import pya

image = pya.QImage(source).scaledToWidth(int(width), pya.Qt.SmoothTransformation)
image.convertToFormat(pya.QImage.Format_Indexed8).save(target)
