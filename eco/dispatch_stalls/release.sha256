0b33d2d55920e56e4304a29de37d9437591c775db81adfc698f6ce9f4a68706f  build/eco1/synth/mts_sorter.v
59da741e1db64707a7308258eef71172f5ea334036ec9e4f6d428a92869a6fb8  build/eco1/final/mts_sorter.v
9bb4c669366f56bba5350deead668c41289cf0524fbd74161345d45bf84c1dc6  build/eco1/final/mts_sorter.def
1ca6eaa84b168d25eaaca831ac43fe59428876419e558acf2edf035cdf911ac7  build/eco1/final/mts_sorter.gds
