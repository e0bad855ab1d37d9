# Model comparison case: an ADC input against clk_core and a record output against pclk, arcs that the model lacks
set checks {{adc_data[0] clk_core} {rec_valid pclk} {psel pclk}}
