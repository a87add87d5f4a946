# candidate spare choices for the release 1.2 patch, routed and timed on a scratch copy of each 1.1 layout
candidate	revision	slot	nand	nor	release
c1	base	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c1	base	1	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c1	base	2	spare_07_NAND2x1	spare_07_NOR2x1	spare_07_AOI22x1
c1	base	3	spare_07_NAND2x2	spare_07_NOR2x2	spare_07_OAI22x1
c2	base	0	spare_07_NAND2x1	spare_07_NOR2x1	spare_07_AOI22x1
c2	base	1	spare_07_NAND2x2	spare_07_NOR2x2	spare_07_OAI22x1
c2	base	2	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c2	base	3	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c3	base	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c3	base	1	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c3	base	2	spare_30_NAND2x1	spare_30_NOR2x1	spare_30_AOI22x1
c3	base	3	spare_30_NAND2x2	spare_30_NOR2x2	spare_30_OAI22x1
c4	base	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c4	base	1	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c4	base	2	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
c4	base	3	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
c1	strip	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c1	strip	1	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c1	strip	2	spare_07_NAND2x1	spare_07_NOR2x1	spare_07_AOI22x1
c1	strip	3	spare_07_NAND2x2	spare_07_NOR2x2	spare_07_OAI22x1
c2	strip	0	spare_07_NAND2x1	spare_07_NOR2x1	spare_07_AOI22x1
c2	strip	1	spare_07_NAND2x2	spare_07_NOR2x2	spare_07_OAI22x1
c2	strip	2	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c2	strip	3	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c3	strip	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c3	strip	1	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c3	strip	2	spare_30_NAND2x1	spare_30_NOR2x1	spare_30_AOI22x1
c3	strip	3	spare_30_NAND2x2	spare_30_NOR2x2	spare_30_OAI22x1
c4	strip	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c4	strip	1	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c4	strip	2	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
c4	strip	3	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
c5	base	0	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
c5	base	1	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
c5	base	2	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c5	base	3	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c6	base	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c6	base	1	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
c6	base	2	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c6	base	3	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
c5	strip	0	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
c5	strip	1	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
c5	strip	2	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c5	strip	3	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c6	strip	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
c6	strip	1	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
c6	strip	2	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
c6	strip	3	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
