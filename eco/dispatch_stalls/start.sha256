23b8b8b2f8324ba88c924ff71b7f4cad636f414fa77649132f1e8436989af2be  build/synth/mts_sorter.v
da4c94b7398920fc4de6083e71e72c5234e3745fe498f90d01f49e0d08b43182  build/eco/mts_sorter.def
099f29d1c7851b6ef359b7d78e70958bf64c6745da3a541150ac14476935e461  build/eco/mts_sorter.gds
