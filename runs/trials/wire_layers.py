# Routed length of named nets by layer, and their via count.
# Run as: DB=<routed database> NETS="<net> ..." openroad -python -no_init -exit runs/trials/wire_layers.py
import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in os.environ["NETS"].split():
    net = block.findNet(name)
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    lengths = {}
    vias = 0
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[0], decoder.getPoint()[1]
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName()
        opcode = decoder.next()
    by_layer = " ".join(f"{key} {value:.1f}" for key, value in sorted(lengths.items()))
    print(f"{name}: {sum(lengths.values()):.1f} um ({by_layer}), {vias} vias")
