8aec8fd6b9330caf1a8854b39d912c428d35a9affc289b462c5b713551d2ee37  top/final.def
7d1e90bd3aab4a5d02a653f4fc225f6a7a5e4004852764ddb26c48c222d56118  top/final.gds
