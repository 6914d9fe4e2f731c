# layer table of a level named case, 25% over the default table
set layer_rc {
    slow {
        Metal1 {6.8750e-04 1.3131e-04}
        Metal2 {4.4000e-04 1.7842e-04}
        Metal3 {4.4000e-04 2.0926e-04}
        Metal4 {4.4000e-04 1.4132e-04}
        Metal5 {4.4000e-04 2.4045e-04}
        TopMetal1 {1.0976e-05 1.4802e-04}
        TopMetal2 {5.5000e-06 8.9476e-05}
    }
    typical {
        Metal1 {6.8750e-04 1.1788e-04}
        Metal2 {4.4000e-04 1.6059e-04}
        Metal3 {4.4000e-04 1.8820e-04}
        Metal4 {4.4000e-04 1.2707e-04}
        Metal5 {4.4000e-04 2.1739e-04}
        TopMetal1 {1.0976e-05 1.3313e-04}
        TopMetal2 {5.5000e-06 7.9471e-05}
    }
    fast {
        Metal1 {6.8750e-04 1.0469e-04}
        Metal2 {4.4000e-04 1.4284e-04}
        Metal3 {4.4000e-04 1.6304e-04}
        Metal4 {4.4000e-04 1.1307e-04}
        Metal5 {4.4000e-04 2.0198e-04}
        TopMetal1 {1.0976e-05 1.1794e-04}
        TopMetal2 {5.5000e-06 7.3499e-05}
    }
}

set level_rc {
    case {
        layer_rc {
    slow {
        Metal1 {6.8750e-04 1.6414e-04}
        Metal2 {4.4000e-04 2.2302e-04}
        Metal3 {4.4000e-04 2.6158e-04}
        Metal4 {4.4000e-04 1.7665e-04}
        Metal5 {4.4000e-04 3.0056e-04}
        TopMetal1 {1.0976e-05 1.8503e-04}
        TopMetal2 {5.5000e-06 1.1184e-04}
    }
    typical {
        Metal1 {6.8750e-04 1.4735e-04}
        Metal2 {4.4000e-04 2.0074e-04}
        Metal3 {4.4000e-04 2.3525e-04}
        Metal4 {4.4000e-04 1.5884e-04}
        Metal5 {4.4000e-04 2.7174e-04}
        TopMetal1 {1.0976e-05 1.6641e-04}
        TopMetal2 {5.5000e-06 9.9339e-05}
    }
    fast {
        Metal1 {6.8750e-04 1.3086e-04}
        Metal2 {4.4000e-04 1.7855e-04}
        Metal3 {4.4000e-04 2.0380e-04}
        Metal4 {4.4000e-04 1.4134e-04}
        Metal5 {4.4000e-04 2.5247e-04}
        TopMetal1 {1.0976e-05 1.4742e-04}
        TopMetal2 {5.5000e-06 9.1874e-05}
    }
}
    }
}
