import tomllib


def settings():
    with open("flow/floorplan.toml", "rb") as stream:
        return tomllib.load(stream)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        top = None
        for low, high in sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right):
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def free_area(block, halo):
    # core area less the macros and their halos, each clipped to the core
    core = block.getCoreArea()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                          min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    return core.dx() * core.dy() - union_area(boxes)


def strip_height(block, halo, share):
    # height of the full-width strip that the later revision removes
    return share * free_area(block, halo) / block.getCoreArea().dx()
