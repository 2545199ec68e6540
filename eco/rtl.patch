RTL difference of the next metal-only fix against release 2.0, applied to a copy of rtl/. It holds no hunk yet.
