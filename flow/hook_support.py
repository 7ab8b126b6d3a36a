# ============================================================================
# hook_support.py : helpers shared by the nextpnr hooks
# ============================================================================


def entries(mapping):
    """Every item of a nextpnr map or vector. Its iterators give no iterator
    of their own, so comprehensions and dict() cannot take them directly."""
    iterator = mapping.__iter__()
    found = []
    while True:
        try:
            found.append(iterator.__next__())
        except StopIteration:
            return found
