7a1a2c382618592f83e13699663f73b30b2d24b45eda74586b5a1a6eb1a37c05  build/eco2/final/mts_sorter.v
4849d25ace043bf5c030fa0da4f71f4912e7490844a59a55289aff92635bfde9  build/eco2/final/mts_sorter.def
767169ae3fd5848c057704fb494bdd7e30ce4f66a4f05cb0af18ba3b1f8077f1  build/eco2/final/mts_sorter.gds
