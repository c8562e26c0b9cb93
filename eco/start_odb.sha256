# sha256 of release 1.1's database, build/flow/results/ihp-sg13g2/mer_analyzer/eco/6_final.odb (record runs/2026-12-23-release-1.1.rst)
97a515c549265768658527cf0e89eae224d89dfc3394dfe8ad43207e61cfc327
