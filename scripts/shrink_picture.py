# Layout picture for the run records
# Run as: klayout -zz -r scripts/shrink_picture.py -rd source=IN.png -rd target=OUT.png -rd width=800
import pya

# Scale the flow's picture and cut it to 256 colours, to keep the committed file small
image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.FastTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(target):
    raise RuntimeError("cannot write " + target)
print("wrote %s, %d pixels wide" % (target, small.width()))
