# spares of the release 1.2 patch, chosen by the trial of eco/spare_trials_1_2.tsv (base c6, strip c5)
revision	slot	nand	nor	release
base	0	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
base	1	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
base	2	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
base	3	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
strip	0	spare_13_NAND2x1	spare_13_NOR2x1	spare_13_AOI22x1
strip	1	spare_13_NAND2x2	spare_13_NOR2x2	spare_13_OAI22x1
strip	2	spare_27_NAND2x1	spare_27_NOR2x1	spare_27_AOI22x1
strip	3	spare_27_NAND2x2	spare_27_NOR2x2	spare_27_OAI22x1
