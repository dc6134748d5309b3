ci-06: the CI command on commit 849931c
=======================================

The CI command of the README was run on commit 849931c, with the routed flows of both levels, and passed in 3,926 s. Only its duration and verdict were kept.
