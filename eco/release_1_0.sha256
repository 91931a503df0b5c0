b6a2c896ffb555c1830372a23fe0bca57bdd301c015c2e6782d707852bc67092  build/pnr/ibe_channel/final.def
e648fb936fbc738307dd62c7e1c22cceaf62c1fc72d2851a5b46f0f0b01e886f  build/pnr/ibe_top/final.def
