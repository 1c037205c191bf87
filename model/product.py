# Product sizes

import math


class Product:
    """Sizes that set the base and the deep-alignment derivative apart."""

    def __init__(self, name, depth, revision_base, revision_metal):
        self.name = name
        self.depth = depth
        self.revision_base = revision_base
        self.revision_metal = revision_metal

    @property
    def deep(self):
        return self.depth > 1024

    @property
    def revision(self):
        return self.revision_base << 8 | self.revision_metal

    @property
    def last_offset(self):
        return self.depth - 1

    @property
    def offset_mask(self):
        return self.depth - 1

    @property
    def search_passes(self):
        return (self.depth // 2, self.depth - 1, 0)

    def sweep_steps(self, lags):
        return math.ceil(self.depth / lags)


# REVISION holds the base-layer revision in bits 15:8 and the metal revision
# in bits 7:0: release 2.1 of the base, and the derivative's first base layer
BASE = Product("base", 1024, 0x21, 0x00)
DEEP = Product("deep", 2048, 0x30, 0x00)
PRODUCTS = {product.name: product for product in (BASE, DEEP)}
