"""Shapes of routed and supply wires"""

import odb


def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def wire_boxes(wire):
    """Yield the layer and box of each segment and via of a routed wire"""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                boxes = list(via.getBoxes())
                x = item.xMin() - min(box.xMin() for box in boxes)
                y = item.yMin() - min(box.yMin() for box in boxes)
                yield from via_boxes(via, x, y)
            else:
                yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def supply_boxes(item):
    """Yield the layer and box of each shape of one supply wire or via"""
    if item.isVia():
        x, y = item.getViaXY()
        yield from via_boxes(item.getTechVia() or item.getBlockVia(), x, y)
    else:
        yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def write_views(session, out_dir):
    """Write the database and the DEF, then extract the parasitics again"""
    # Extraction drops the router's patches, so the database is written first.
    top = session.setting("top")
    for command in (f"write_db {out_dir}/{top}.odb", f"write_def {out_dir}/{top}.def",
                    "define_process_corner -ext_model_index 0 X",
                    "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules",
                    f"write_spef {out_dir}/{top}.spef"):
        session.design.evalTclString(command)
