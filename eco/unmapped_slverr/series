rtl.patch
interface.patch
bench.patch
