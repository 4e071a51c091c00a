rtl.patch
interface.patch
