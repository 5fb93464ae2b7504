.. ordering.rst : placeholder until the section is written
