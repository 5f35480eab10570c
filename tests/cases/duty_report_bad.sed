# Take out the pulse width rows of a good report
/^high phase /d
/^low phase /d
